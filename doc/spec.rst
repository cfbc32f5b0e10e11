Griffin-EC specification
========================

Griffin-EC removes downlink echoes from the four uplink receive chains of a subband
full-duplex radio unit. Four transmit references and four receive streams arrive at
122.88 Msps as 16-bit I/Q. For every receive sample the block subtracts a reconstructed
echo of up to 16 taps per chain (at most 7 per reference) over a 256-sample delay
window and returns the residual nine core cycles later. The taps are found by matching
pursuit on a 512-sample snapshot and then tracked by support-restricted RLS.

The design is built for ASAP7 at 983.04 MHz, 8 core cycles per sample. The ports and
registers, with every rule that a testbench checks at them, are described in
doc/interface.rst, and the bit-exact reference model is in model/.

Design
------

The block has three kinds of units.

* The top (``griffin_ec``) registers every port next to its pin. A south strip
  distributes the live reference word to all lanes and each receive word to its own
  lane, and collects the residuals. The top also holds the shared reference snapshot
  (767 words), runs the broadcast sequencer and decodes configuration packets.
* A lane partition (``ec_lane``, instances ``u_lane0`` to ``u_lane3``, instance number
  equals chain) runs the live canceller of one chain, captures that chain's snapshot and
  runs its correlation passes and sweeps.
* The estimator partition (``ec_estimator``, ``u_est``) runs matching pursuit and RLS
  for all four chains, commands the sequencer and writes taps back to the lanes.

Data flow of a sample
~~~~~~~~~~~~~~~~~~~~~

Each front-end bus carries one word per sample, with chain c (or reference c) on bits
[32c+31:32c], I in the low half and Q in the high half. The reference and receive words
of one sample arrive in the same cycle, with their valids high for that one cycle. The
next sample follows eight cycles later. The front end may leave out whole sample
periods, so consecutive valids are always 8k cycles apart (k at least 1).

The lane writes each reference sample into that reference's history SRAM. The taps of
delay 2 or more for a sample are read and summed ahead of it, in the seven free read slots
of each history SRAM in the sample period before it arrives. The delay-1 products for sample n use the
previous reference word, which the lane holds in a register. Only the delay-0 products
use the reference word that arrives with the receive word, so they are the only
arithmetic in the receive path. Every complex product uses the three-multiplier form
given in "Signal Processing Logic Implementation for Compressive Sensing Digital
Receiver" (section 5, equation 14).

Receive path and latency
~~~~~~~~~~~~~~~~~~~~~~~~

The residual of a sample leaves the block exactly 9 cycles after its receive word
arrives. If ``fe_rx_valid`` is high in cycle 0, ``fe_res_valid`` is high in cycle 9 with
that sample's residual. The limit is 12 cycles.

===== ============================================ ========
stage register                                     owner
===== ============================================ ========
1     input port register                          top
2     strip distribution register                  top
3     lane input register                          lane
4     delay-0 product, first stage                 lane
5     delay-0 product, second stage                lane
6     sum of all products, subtraction from y      lane
7     rounding and saturation, lane output         lane
8     strip collection register                    top
9     output port register                         top
===== ============================================ ========

Tap banks and the commit sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane holds two tap banks, each of 4 references by 7 entries {valid, delay[7:0],
h_I[17:0], h_Q[17:0]}. The canceller uses the active bank, and the estimator writes the
shadow bank (``TAP_WRITE``) and then commits it (``TAP_COMMIT``).

A commit takes effect at the first sample whose delay-2 products have not yet started
when the commit reaches the lane. Because those products are read ahead, this is sample
a+1 or a+2, where a is the lane's ``SAMPLES`` count at that moment (samples are numbered
from 0 for the first sample after a core reset). Every product of that sample and later
ones (delay 2 or more, delay 1, delay 0) uses the new bank, and every product of earlier
samples uses the old one. Each sample carries its bank select down the pipeline, so no
residual ever mixes the two banks. The lane stores the number of the first sample with
the new bank in its ``COMMIT_SAMPLE`` register and sends ``DONE``. It then copies the new
active bank into the shadow bank, so later ``TAP_WRITE`` messages edit the taps now in
use.

After a core reset both banks are empty, and the residual equals the receive sample.

Clocks and resets
-----------------

========= ================= ================================================
clock     frequency         use
========= ================= ================================================
clk_core  983.04 MHz        every unit except the packet port (1017.25 ps)
cfg_clk   250 MHz           configuration packets, asynchronous to clk_core
both      100 MHz           scan shift (mode ``shift``, ``scan_en`` = 1)
========= ================= ================================================

The resets ``core_rst_n`` and ``cfg_rst_n`` are active low and asserted asynchronously
at the port. The top synchronizes each of them into both domains with a two-flop
synchronizer (``ec_reset_sync``) that asserts at once and releases on the second clock
edge. Logic inside uses the synchronized resets as synchronous resets. A partition may
retime its ``rst_n`` through one more flop of its own.

A core reset alone clears every register of the core domain: the lanes (both tap
banks, ``SAMPLES``, the snapshots' state), the estimator (every register returns to its
reset value, so you must program the floors and taps again), and the top's sequencer,
snapshot state and ``SCRATCH``. The configuration side then holds ``cfg_in_ready`` low,
and a request that is in flight is answered with status 10 (aborted) and never
replayed. The SRAM contents are not cleared. The reference history therefore holds
undefined data until 256 samples have arrived after the reset, and so does the top's
snapshot ring. A residual of sample n is exact only when every valid tap has delay d at
most n, or when the history was filled with known samples first. The top gates
``fe_res_valid`` with the asynchronously asserted reset, so it is low from the cycle in
which ``core_rst_n`` is asserted. Front-end words presented while the core is in reset
are dropped and get no residual. Counting the first rising edge at which ``core_rst_n``
is sampled high as edge 1, the first sample accepted is the one whose valid is high at
edge 3.

A configuration reset alone clears the packet port and both halves of the crossing
handshake. A request in flight gets no response, and whether a write in flight took
effect is not defined. ``cfg_in_ready`` and ``cfg_out_valid`` are low while
``cfg_rst_n`` is asserted. The core domain keeps running: the canceller, an
acquisition or tracking in progress and every register of the core domain are not
disturbed. The top's ``CORE_RESETS`` count returns to 0.

No port accepts a transfer while the logic behind it is in reset. ``cfg_in_ready`` is
low while either domain is in reset as seen in the configuration domain, and the
front-end valids are ignored while the core is in reset.

Number formats
--------------

Every value is an integer in two's complement unless marked unsigned. Every rounding adds
half an LSB and shifts right arithmetically. ``sat`` limits to the stated width and
``wrap`` keeps the low bits.

========================= ======================================================================
quantity                  format
========================= ======================================================================
sample x, y               16-bit I and Q, Q1.15
tap h                     18-bit I and Q, Q3.15 (value h / 2^15)
canceller product         p = h x, 34 bits, scale 2^30
canceller accumulator     acc = (y << 15) - sum of p over the taps, 42 bits
residual out              sat16((acc + 2^14) >>> 15) per component
residual snapshot         r/2 at half scale, 16 bits, wrap16 (see below)
block exponent s          0 to 15, 4 bits
correlator input r8       sat8(((r_stored << s) + 128) >>> 8), 8 bits
correlation c16           sat16((acc + 2^14) >>> 15), acc = sum of conj(x_r[n-d]) r8[n]
peak metric m             c_I^2 + c_Q^2, 32 bits unsigned
atom energy E             sat32((sum of abs(a[n])^2 + 2^8) >>> 9), unsigned
z entry, Gram entry       sat32((sum of conj(a[n]) y[n] + 2^8) >>> 9), and conj(a_old) a_new
G^-1 entry (pursuit)      32-bit I and Q, P_int = 2^48 inv(G_int), G_int in Gram units
P entry (tracking)        32-bit I and Q, 2^57 inv(R_int), R_int = sum of lambda^k u u^H
vector operand            18-bit mantissa per component with one shared exponent
reciprocal                17-bit quotient q and a shift, 1/x about q / 2^shift
gamma                     scale 2^16, 48 bits
lambda                    LAMBDA / 65536, reset 0xFF80 (1 - 2^-9)
lambda^-1/2 and lambda^-1 2^16 + ((65536 - LAMBDA + 1) >> 1) and min(2^17 - 1, 2^17 - LAMBDA), scale 2^16
PEAK_FLOOR                metric units at block exponent 0
SCHUR_FLOOR               Gram units, the scale of E
ENERGY_FLOOR              sum of abs(u)^2 over one reference's taps, 16-bit integers
INIT_P                    P diagonal at the tracking scale 2^57
========================= ======================================================================

Because R_int is about 512 G_int for lambda = 1 - 2^-9, one matrix word holds both
G^-1 after pursuit and P in tracking, and no rescaling is needed at hand-over. The
estimator's arithmetic, operation by operation, is model/estimator_math.py.

Acquisition
-----------

An acquisition (``START_ACQ``) captures a snapshot and runs matching pursuit on every
chain in ``CHAIN_MASK``. All chains run in step, because they share the broadcast
stream. Each iteration k (k = 1 to 16) runs one correlation pass, one atom sweep,
ceil((k-1)/min(N,4)) Gram sweeps, the bordering and projection, and then the residual
sweeps for the next pass. N is ``NUM_CORRELATORS`` in ``ec_pkg`` (2 to 6, planned 4).

Capture and the capture marker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator sends ``CAPTURE_ARM`` to every lane, waits 8 cycles and gives the
sequencer the capture command. The top takes the next reference valid as sample 0 and
raises ``live_mark`` with that sample's live words at every lane. The top's snapshot
ring is written continuously and stops 511 samples after sample 0, so it holds time
indices -255 to 511 (767 words in 768 words of macro). Snapshot position p equals index
+ 255 and lives in macro p/256 at address p%256. An armed lane starts its capture at the
sample that carries ``live_mark``, so the top and all lanes count from one flagged
sample.

The lane writes samples 0 to 511 into its received snapshot and, in the same cycles,
r = wrap16((y + 1) >>> 1) into its residual snapshot (two samples a word, sample 2a in
bits [31:0]). It then reports the block exponent of that copy with ``DONE``.

Block exponent
~~~~~~~~~~~~~~

The block exponent s is the largest s with (m << s) <= 32767, where m is the largest of
abs(r_I) and abs(r_Q) over the 512 samples as last written (the capture copy, or the
sweep flagged last). A window of zeros has s = 15. A window whose largest magnitude is
32768 has s = 0. The exponent lets a residual 40 dB below full scale still fill the
correlator's 8-bit input.

Correlation pass
~~~~~~~~~~~~~~~~

Candidate c = 4d + r is reference r at delay d, for d = 0 to 255. A pass correlates the
residual with all 1,024 candidates:

  c(d, r) = sum over n = 0..511 of conj(x_r[n-d]) r8[n]

Sub-pass p (p = 0 to ceil(1024/N) - 1) covers candidates pN to pN+N-1. With
d_lo = floor(pN/4) and d_hi = min(floor((pN+N-1)/4), 255) the sequencer streams
snapshot positions 255-d_hi to 766-d_lo, which is 512 words, or 513 when the sub-pass
spans two delays (one lead word). Candidates above 1023 in the last sub-pass are idle.
Sub-passes follow back to back, so the pass takes

  T_pass(N) = 512 ceil(1024/N) + (number of sub-passes that span two delays) cycles.

================= ========== ============ ===========================
N                 sub-passes T_pass       N T_pass against 524,288
================= ========== ============ ===========================
2                 512        262,144      exact
3                 342        175,274      +0.29%
4                 256        131,072      exact
5                 205        105,164      +0.29%
6                 171        87,722       +0.39%
================= ========== ============ ===========================

Every N stays within the 1% limit. At the end of a sub-pass the lane writes its finished
candidates into the correlation buffer (word address d, candidate r in bits
[32r+31:32r], {c_Q, c_I}). Candidates of a delay whose word is not yet complete wait in a
staging register, because the macro has no write mask. Each complete word goes to the
estimator as ``CORR_WORD``, whose header carries the delay and the pass's block
exponent.

Peak selection and the stop rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator takes each chain's peak of m over the pass, in arrival order of the
words. It skips candidates already in the support and every candidate of a reference
that already holds seven taps. A candidate qualifies when m >= PEAK_FLOOR << (2s), with
s the exponent sent in its ``CORR_WORD``, so the floor is compared in unscaled units.
Ties go to the lowest candidate number.

A chain's pursuit ends when one of these holds:

* no candidate qualifies (every peak is below the floor),
* the Schur complement of the chosen atom is zero or below ``SCHUR_FLOOR``, in which case
  the atom is dropped,
* the chain holds ``MAX_TAPS`` taps (1 to 16, sampled at the command).

The reciprocal saturates, so a muted reference can never divide by zero. When a chain
ends, its taps are written to the lane (``TAP_WRITE`` for all 28 entries, unused ones
invalid, then ``TAP_COMMIT``), and the estimator's 16 slot registers of that chain are
written: found taps in pursuit order, the rest all zero.

Sweeps
~~~~~~

Between passes the top streams the snapshot window that the lanes need, and each lane
uses its correlators as general complex multiply-accumulators. With a[n] = x_ref[n-d]
for n = 0 to 511:

============ ============================================================================
sweep        result
============ ============================================================================
atom         copies the new atom into the correlation buffer (four samples a word), then
             sends E and the new entry of z = conj(a) y (``ATOM_RESULT``)
Gram         g = conj(a_old) a_new for up to min(N,4) old atoms (``GRAM_RESULT``)
residual     one delay group: acc = base - sum of h a over the group's taps, then
             r_new = wrap16((acc + 2^15) >>> 16), base = y << 15 for the first sweep of a
             recompute and r_stored << 16 otherwise, block exponent on the sweep flagged last
============ ============================================================================

After iteration k the residual is recomputed from y with all k taps, because the
projection changes every h. The estimator sends the delay groups in ascending delay,
with the references of a group ascending. With N < 4 a group of more than N taps is split
into sweeps of N references in that order. No residual sweep follows the last
iteration.

Bordering and projection
~~~~~~~~~~~~~~~~~~~~~~~~

Each chain's Gram macro holds the Hermitian upper triangle of G^-1 (136 words, column
by column) and z (words 136 to 151). For the new atom with energy E and Gram column b,
the estimator forms w = G^-1 b, the Schur complement E - b^H w and its reciprocal,
writes the new column and diagonal, and adds w w^H / (E - b^H w) to the old block. It then
computes h = G^-1 z in the same pass over the matrix. One read feeds two complex
multiply-accumulators, one for the entry and one for its conjugate.

Tracking
--------

With ``TRACK_EN`` set, the estimator serves the chains in turn. For each update it sends
``TRACK_CAPTURE`` to the lane, which returns, for the next sample, the residual e and the
regressor u_j = x_ref_j[n - d_j] of every valid tap of the active bank (``REGRESSOR``).
The estimator then runs one RLS update on the chain's matrix with phi = conj(u):

* gain numerator q = P phi (136 reads),
* gamma = lambda + phi^H q and its reciprocal, where gamma <= 0 skips the update and sets
  the sticky ``SKIPPED`` status bit,
* the tap update h = h + q e / gamma, written back to the lane with ``TAP_WRITE`` and
  ``TAP_COMMIT`` and to the slot registers,
* the matrix update P = S (P - q q^H / gamma) S (136 reads and 136 writes), where S is
  diagonal with s_i = lambda^-1/2 when the regressor energy of tap i's reference (the
  sum of abs(u_j)^2 over that reference's taps) is at least ``ENERGY_FLOOR``, and s_i = 1
  otherwise. Every entry saturates to 32 bits.

Update time and interval
~~~~~~~~~~~~~~~~~~~~~~~~

The reciprocal feeds the matrix update, so one update takes 136 cycles for q, about 30
for gamma and its reciprocal, 272 for the matrix update on the single-port macro and
about 30 of pipeline, about 470 cycles in all. The regressor capture and the tap
write-back of one chain overlap the update of the previous one. Each chain is therefore
updated about every 4 x 470 = 1,880 cycles. The limit is 4,096 cycles, which leaves room
for an update time of up to 1,024 cycles.

Acquisition time
----------------

The worst case is a 16-tap acquisition of all four chains with every delay distinct and
full sweep windows (767 words). With K = 16 taps and N correlators:

  T_acq = C + K T_pass(N) + 767 (K + G(N) + R) + 4 B + 26 (2K + G(N) + R)

where C = 6,144 is the capture (768 sample periods, which covers the wait for sample 0
and the 512-sample window), G(N) = sum over k of ceil((k-1)/min(N,4)) is the number of
Gram sweeps, R = sum over k = 1..15 of k = 120 is the number of residual sweeps (one
tap per delay group is the worst case for every N), B = sum over k of
((k-1)k/2 + k(k+1)) = 2,312 triangle words per chain for bordering and projection, one a
cycle and the chains in turn, and 26 cycles cover each turnaround (messages, the 8-cycle
wait, the sequencer's command, the snapshot read latency and the result).

======================== =========
part (N = 4)             cycles
======================== =========
capture                  6,144
passes, 16 x 131,072     2,097,152
atom sweeps, 16          12,272
Gram sweeps, 36          27,612
residual sweeps, 120     92,040
bordering and projection 9,248
turnarounds, 188         4,888
total                    2,249,356
======================== =========

The limit is 2,300,000 cycles, so the margin is 2.2%. If a measured worst case comes
out above 2,270,000 cycles, two delay groups at least eight apart are chained in one
residual sweep through the correlation buffer, the larger delay first. ``python3
model/budget.py`` prints this table, and the testbench's acquisition run measures
``ACQ_CYCLES`` on the case tests/cases/acquisition.

Floorplan
---------

The die is a rectangle with the long edge south. The outline below is the current
one. It is fixed at RTL freeze from the measured cell areas, so that the lanes meet 50%
and the estimator 52% utilization.

============================ ====================== =============================================
region                       place (um)             contents
============================ ====================== =============================================
die                          380.16 x 219.24        aspect 1.73
south strip                  y 0 to 25, full width  port registers, live distribution, residual
                                                    collection, broadcast distribution
west column                  x 0 to 44.06, above    configuration interface and decoder, register
                             the strip              bus root, snapshot (three macros), sequencer
``u_lane0``                  x 50.11, y 30.24       63.07 x 177.12
``u_lane1``                  x 119.23, y 30.24      63.07 x 177.12
``u_est``                    x 188.35, y 30.24      47.09 x 177.12
``u_lane2``                  x 241.92, y 30.24      63.07 x 177.12
``u_lane3``                  x 311.04, y 30.24      63.07 x 177.12
north channel                y 207.36 to 219.24     estimator links, register bus, sequencer
                                                    commands, scan
============================ ====================== =============================================

Sizes and margins
~~~~~~~~~~~~~~~~~

The partition height follows from the macro columns. A lane's west column holds the
received and residual snapshots (two ``fakeram_256x64``, 42 um each) and the correlation
buffer (``fakeram_256x128``, 84 um), and its east column holds the four reference
history SRAMs (``fakeram7_256x32``, 42 um each). Both columns are 168 um tall. With four
macros and halos of 2 um (three gaps of at least 2 um), the core must be at least 174 um
tall, and with a core margin of 1.08 um at each end the partition 176.16 um. Rounded up
to whole rows this gives 656 rows of 0.27 um (177.12 um), which leaves gaps of 2.32 um in
the east column.

The widths follow from the cell areas. With an average placed cell of 0.134 um^2 (the
estimate until synthesis measures it), a core height of 174.96 um and macro areas of
4,213 um^2 in a lane and 2,945 um^2 in the estimator:

  W = 2 x 1.08 + (cells x 0.134 / U + macro area) / 174.96

gives 63.0 um for a lane (24,000 cells, U = 50%) and 47.0 um for the estimator (19,000
cells, U = 52%). The partitions are placed at 63.072 um (1,168 sites) and 47.088 um (872
sites). Utilization counts standard-cell area (taps, clock tree and buffers in, fill and
decap out) over core area less macro area.

The die width is the west column (44.06 um, two sub-columns of snapshot macros at x =
6.05 and 26.78 um), five channels of about 6 um (one beside the west column and one
between each pair of partitions), the partition row and a 6 um channel at the east edge,
380.16 um in all. The die height is the 25 um strip, a 5.24 um channel, the 177.12 um
row and an 11.88 um north channel (the limit is 12 um), 219.24 um in all.

The south strip carries about 400 to 650 wires against about 1,500 tracks, and the north
channel about 300 to 450 wires against about 700 tracks.

Macros
~~~~~~

Macro pins are on their west edge on M4. A lane's west column is mirrored (``MY``) so
that its pins face east, and its east column is unmirrored with pins facing west, so
both face the logic between them. The estimator's Gram macros stand mirrored in a
column on its west side, and its two support-list macros stand at the south and north
ends of its logic column. The snapshot macros are mirrored.

========== ============================= ============= ====================================
level      count and macro               size (um)     use and word
========== ============================= ============= ====================================
top        3 x ``fakeram_256x128``       16.72 x 84    reference snapshot, 4 references at
                                                       one time index
lane       4 x ``fakeram7_256x32``       8.36 x 42     reference history, one sample
lane       2 x ``fakeram_256x64``        16.72 x 42    received and residual snapshots, two
                                                       samples
lane       1 x ``fakeram_256x128``       16.72 x 84    correlation buffer (4 candidates) or
                                                       atom copy (4 samples)
estimator  4 x ``fakeram_256x64``        16.72 x 42    G^-1 upper triangle and z of one chain
estimator  2 x ``fakeram_32x46``         6.08 x 11.2   support lists, two chains each: delay
                                                       8, reference 2, tap 2 x 18 bits
========== ============================= ============= ====================================

That gives 3 + 4 x 7 + 6 = 37 macros. Every macro sits behind a wrapper, one per size.
The macros are single-port, and read data is valid only in the cycle after a read.

Pins
~~~~

The front-end buses and ``clk_core`` are on M7 at the south edge, in the front end's pin
order, on tracks at x = 0.016 + 0.064 t um from the die's south-west corner with one pin
every sixth track. In the ECO revision the residual group starts exactly 1,250 tracks
(80 um) further east, with its chain order reversed. The track of every group is listed
in the integration notes (doc/integration.rst). The die must be at least 340 um wide to
hold the ECO revision's residual group. The configuration pins are on M6 and the scan and
core reset pins on M4, at the west edge. Partition pins are on M5, with the live stream,
broadcast and residual at a lane's south edge, and the estimator links, register bus and
scan at the north edges.

Power and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static IR drop of 3% per rail is shared out as 1% in each partition and 2% in the
top, because the drops of the levels add. Partitions route on M1 to M6 with their power
pins on M6, and the top on M1 to M7. At most 32% of the cells may be SLVT. For IR
analysis the macros draw 4 mW per 256x128, 2 mW per 256x64, 1.5 mW per 256x32 and 0.5 mW
per 32x46.

The ECO revision
~~~~~~~~~~~~~~~~

Port delays count from the mean clock arrival at the top's port registers, so every
port register must be within 30 ps of that mean. The residual output registers stand
between the two residual pin groups (x = 200 to 330 um), so that the ECO revision
reroutes their outputs and adds buffers where a net needs them, and moves no register.
The strip keeps clock leaves, spare buffers and free sites along its whole width. The
RTL, the clock tree and both partitions are unchanged in the ECO revision.

Scan
----

Scan is full, with 24 chains, and no chain mixes clocks. Clock gates are the kit's
integrated cells behind ``ec_clock_gate``, with their test enable driven by ``scan_en``.

============== ========= ==============================
scan_in bits   chains    domain
============== ========= ==============================
[4c+3:4c]      4         lane c (c = 0 to 3), clk_core
[19:16]        4         estimator, clk_core
[22:20]        3         top, clk_core
[23]           1         top, cfg_clk
============== ========= ==============================

Each chain holds at most about 1,200 flops. In the RTL the partitions and the top tie
their ``scan_out`` bits to 0, and the chains are stitched after synthesis.

Cases found on a second reading
-------------------------------

These cases were found after the first review, by working concrete scenarios through
the architecture. Each rule below is part of the specification.

RLS wind-up with one reference muted
  With three of four references active, the regressor energy of the whole update stays
  above a single floor, so P is divided by lambda in every update, and the rows of the
  muted reference's taps grow by 1/lambda each time until they saturate. When the
  reference resumes the taps jump. The floor is therefore judged per reference. Entry
  (i,j) is multiplied by s_i s_j, with s = lambda^-1/2 on active references and 1 on
  muted ones, every entry saturates, and gamma <= 0 skips the update.

Tap write-back against the live canceller
  Taps of delay 2 or more are read one sample ahead, so a tap written in the middle of a
  sample would mix old and new taps in one residual. The estimator writes the shadow
  bank and commits it, the commit takes effect at the first sample whose products have
  not started, the lane reports that sample in ``COMMIT_SAMPLE``, and each sample
  carries its bank select.

Partial residuals out of range
  A delay group's partial residual can exceed full scale even when the final residual
  does not (two large taps of opposite sign in different groups). The residual snapshot
  holds r/2 at half scale with two's-complement wrap, so an overflow between sweeps is
  undone by the later sweeps, and the block exponent is taken from the last sweep only.

Capture start in each lane
  If every lane started its capture at the first sample after its own ``CAPTURE_ARM``,
  lanes that receive the message in different cycles would start on different samples
  from the top's snapshot, and every correlation of such a lane would move by one delay.
  The top marks sample 0 with ``live_mark``, which travels with the live words, so the
  top's snapshot and all lanes count from one flagged sample.

Peak floor against the block exponent
  The correlator input is scaled by 2^s, so the metric scales by 2^2s, and a fixed floor
  on the scaled metric would stop a strong residual too early and a weak one never. The
  floor is held in unscaled units, each pass's exponent is sent with ``CORR_WORD``, and
  the estimator compares m >= PEAK_FLOOR << (2s).

Reference model and cases
-------------------------

The model in model/ is bit-exact and uses integers only. model/lane.py holds the live
canceller with its banks and commit sample, the capture, the block exponent, the
correlation pass and the sweeps. model/estimator.py runs one pursuit per chain and the
RLS updates with the arithmetic of model/estimator_math.py. model/registers.py holds
the register map and its rules. ``python3 -m pytest model -q`` checks the model against
floating point.

``python3 model/make_cases.py`` writes each case as a folder in tests/cases. The
correlation values hold for every N, and only ``PASS_CYCLES`` changes with N (``pass_cycles``
in model/lane.py). The pursuit and acquisition results assume N = 4, because the rounding
of the residual sweeps depends on how a delay group is split. The stimulus of every case except the latency case is periodic (512
samples, or 1,024 for tracking) and must be sent in a loop. Every result is then the
same whichever sample becomes sample 0, so a testbench needs no control over the
capture start.

============== ================================================================================
case           contents
============== ================================================================================
latency        300 samples, 16 taps a chain at delays 0, 1, 2 and up to 255 with seven taps on one
               reference, expected residuals (chain 3 is loaded with negated taps and saturates),
               after 256 zero samples
correlation    one capture and one pass (``START_PASS``), expected 1,024 values a chain and the
               block exponents
pursuit        two echoes a chain, the second 40 dB below the first, ``MAX_TAPS`` 3 and a peak
               floor of 16, expected two taps a chain
muted          reference 0 muted, ``MAX_TAPS`` 3 and no floor, where chain 3 hears only the muted
               reference and ends with no taps on the Schur complement
acquisition    16 taps a chain, every delay distinct, expected taps and the cycle limit
tracking       16 taps a chain, loaded with errors of up to 600 LSB, expected taps and tolerance
               after ``UPDATES`` updates a chain
muted_tracking the true taps, ``LAMBDA`` 0xFE00 and louder noise, with a second stimulus
               (``ref_muted.hex``, ``rx_muted.hex``) in which reference 1 is muted
============== ================================================================================

For the muted_tracking case you load the taps and track on ``ref.hex`` and ``rx.hex`` for 64
updates a chain, then on the muted stimulus for ``UPDATES`` updates a chain, and then on
``ref.hex`` and ``rx.hex`` again. Switch the stimulus only at its first line. When every
chain has had 2 updates after the switch back, clear ``TRACK_EN`` and read the taps, which
must be within ``TOLERANCE`` of the expected taps. At ``LAMBDA`` 0xFE00, 600 muted updates
wind an unprotected P up as far as 2,400 updates do at the reset value. The model shows
errors of at most 38 LSB with the per-reference floor and at least 93 LSB without it, so
the case tells the two apart.

Each folder holds ``ref.hex`` and ``rx.hex`` (one 128-bit word a line, one line a
sample), and as the case needs ``res.hex`` (expected ``fe_res_data``), ``corr.hex``
(chain-major, candidate ascending, {c_Q, c_I}), ``taps.hex`` (taps to load) and
``expect_taps.hex`` (expected taps), the last two as the estimator's register image
0x20 to 0xDF in address order. ``params.hex`` holds 19 words in this order:

== ============= =================================================================
#  word          meaning
== ============= =================================================================
0  SAMPLES       lines in ref.hex and rx.hex
1  PREROLL       samples to send before the case (zeros for the latency case, else
                 the looped stimulus) before the command is given
2  PEAK_FLOOR    register value
3  SCHUR_FLOOR   register value
4  ENERGY_FLOOR  register value
5  MAX_TAPS      register value
6  LAMBDA        register value
7  INIT_P        register value
8  CHAIN_MASK    CONTROL[7:4]
9  EXPONENT0     lane 0 block exponent after the command (lane STATUS[3:0])
10 EXPONENT1     lane 1
11 EXPONENT2     lane 2
12 EXPONENT3     lane 3
13 TAPS_FOUND    estimator STATUS[27:8] >> 8
14 LOOP          1 when the stimulus is sent in a loop
15 TOLERANCE     largest tap error in LSB (tracking cases), 0 for exact
16 MUTED         mask of references that are muted in this stimulus
17 CYCLE_LIMIT   PASS_CYCLES expected (correlation), ACQ_CYCLES limit, or
                 RLS_MAX_INTERVAL limit
18 UPDATES       RLS updates a chain to wait for (tracking cases)
== ============= =================================================================
