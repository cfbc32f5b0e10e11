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

Each lane has ``NUM_CORRELATORS`` correlators (N in the formulas below), set in the
package ``ec_pkg``. The architecture allows 2 to 6, and N is the count whose synthesized
lane comes nearest the planned 24,000 cells, which is N = 2. No count reaches the plan,
so the planned size is corrected below rather than met by cutting function.

=== ============================= =================================
N   lane cells, synthesized       16-tap acquisition, worst case
=== ============================= =================================
2   35,672                        4,375,326
3   40,744                        2,955,093
4   45,071                        2,240,490
5   48,794                        1,825,962
6   51,020                        1,546,890
=== ============================= =================================

The cell counts are from the lane's own synthesis at 1017.25 ps with the same command
for every N. The acquisition times are the formula of "Acquisition time" below. The
requirement bounds the 16-tap acquisition at 2.3 million cycles with four correlators,
so that bound is measured on a copy of the RTL built with N = 4 (``make acquisition``),
and the shipped N = 2 design is held to its own worst case of 4,375,326 cycles.

Size
~~~~

The planned size was about 126,000 placed cells: 24,000 a lane, 19,000 for the
estimator and 11,000 for the top's own logic. The design is larger, and the table gives
the corrected figures. Synthesized counts are from ``make synth-LEVEL``
(build/LEVEL/synth_summary.txt) and placed counts are the standard cells of the routed
layout, taps and fill left out (``python3 scripts/cell_kinds.py``).

================ ========== ========= ============ ========= ==========
level            estimate   limit     synthesized  registers placed
================ ========== ========= ============ ========= ==========
``ec_lane``      24,000     48,000    35,672       7,550     42,837
``ec_estimator`` 19,000     38,000    33,879       5,901     37,496
``griffin_ec``   11,000     22,000    4,851        1,949     9,748
whole design     126,000              181,418                218,592
================ ========== ========= ============ ========= ==========

The whole design counts four lanes. The top's count is its own logic only. The limit
is the specification's, twice the estimate.

``make breakdown-LEVEL`` synthesizes a level again with every module kept and counts
its cells by module. In a lane, six complex 18x16 multipliers take 13,600 cells (38%):
four in the canceller, because all four references may have a delay-0 tap that must be
multiplied in the receive cycle, and one in each of the two correlators, because the
sweeps need full products. The canceller's sums and delay-1 path take 6,402 more, the
acquisition control 4,633, the correlators' accumulators 3,351, and the two tap banks
(2,520 bits) 2,569. In the estimator the controller takes 7,520 cells, its one complex
multiplier 7,091, the matrix datapath 3,732, the peak search 3,488 and the two shifters
2,354. Going from N = 4 to N = 2 removed two correlators from every lane (8 complex
multipliers became 6) and 9,399 cells a lane.

Data flow of a sample
~~~~~~~~~~~~~~~~~~~~~

Each front-end bus carries one word per sample, with chain c (or reference c) on bits
[32c+31:32c], I in the low half and Q in the high half. The reference and receive words
of one sample arrive in the same cycle, with their valids high for that one cycle. The
next sample follows eight cycles later. The front end may leave out whole sample
periods, so consecutive valids are always 8k cycles apart (k at least 1).

The lane writes each reference sample into that reference's history SRAM. The taps of
delay 2 or more for a sample are read and summed ahead of it, in the seven free read
slots of each history SRAM in the sample period before it arrives. The delay-1 products
for sample n use the previous reference word, which the lane holds in a register. Only
the delay-0 products use the reference word that arrives with the receive word, so they
are the only arithmetic in the receive path. Every complex product uses the
three-multiplier form given in "Signal Processing Logic Implementation for Compressive
Sensing Digital Receiver" (section 5, equation 14).

Receive path and latency
~~~~~~~~~~~~~~~~~~~~~~~~

The residual of a sample leaves the block exactly 9 cycles after its receive word
arrives. If ``fe_rx_valid`` is high in cycle 0, ``fe_res_valid`` is high in cycle 9 with
that sample's residual. The limit is 12 cycles. Inside the lane the path is 5 cycles from
``live_rx_valid`` at its pins to ``res_valid`` at its pins.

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
from 0 for the first sample after a core reset). A commit followed by a pause in the
samples lands on the next sample that arrives, which is sample a. Every product of that
sample and later ones (delay 2 or more, delay 1, delay 0) uses the new bank, and every
product of earlier samples uses the old one. Each sample carries its bank select down the
pipeline, so no residual ever mixes the two banks. The lane sends ``DONE`` at the bank
boundary and writes the number of the first sample with the new bank into its
``COMMIT_SAMPLE`` register when that sample arrives. In a pause this can be after the
estimator's busy bit has fallen.

After the commit the lane copies the new active bank into the shadow bank, so later
``TAP_WRITE`` messages edit the taps now in use. The copy is made at the bank boundary,
up to 10 cycles after the commit word, so the estimator sends the next ``TAP_WRITE`` only
after the ``DONE`` of the commit. The end of a pursuit and ``LOAD_TAPS`` write all 28
shadow entries (unused ones invalid) before the commit. An RLS update writes only the
valid entries, because the unused ones are already invalid in the copy.

A core reset clears both banks, every field of every entry, so the lane's ``TAP``,
``TAP_I`` and ``TAP_Q`` read 0 and the residual equals the receive sample.

Revision register
~~~~~~~~~~~~~~~~~

The top's ``REVISION`` register (doc/interface.rst) returns the base-layer revision 0x15
as a constant of ``ec_top_regs`` and a metal revision of eight bits, each from its own
``ec_top_metal_bit``. That module takes the bit's value as its parameter and holds a
``TIELOx1_ASAP7_75t_R`` (``u_low``) and a ``TIEHIx1_ASAP7_75t_R`` (``u_high``) beside each
other, and its output is the tie of that value. In the netlist the ties of bit i are
``u_regs.g_metal[i].u_bit.u_low`` and ``u_regs.g_metal[i].u_bit.u_high``. Both ties of
every bit are kept through synthesis, placement and optimization, including the one that
nothing reads, and the read logic takes each bit from its tie's net rather than as a
constant.

A metal-only revision changes a bit by moving the reading pin from one tie's net to the
other's, so one bit changes in the metal layers alone. Release 1.2 reads 0, and the first
metal-only revision moves bit 0 from ``u_low`` to ``u_high``. Any change of logic that
comes with it takes its gates from the spare cells (see "Spare cells"). The simulator
takes the two tie cells from sim/TIEHIx1_ASAP7_75t_R.sv and sim/TIELOx1_ASAP7_75t_R.sv.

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
replayed. The SRAM contents are not cleared. The lane therefore counts the history
words written since the reset and reads every older history sample as zero, so
residuals are exact from the first sample. The top's snapshot is written afresh by
every capture. The estimator's TAP, TAP_I and TAP_Q registers are held in its
support-list SRAMs, but a slot reads 0 after a core reset until it is written again, like
every other register. The top gates ``fe_res_valid`` with the asynchronously asserted
reset, so it is low from the moment ``core_rst_n`` is asserted. Front-end words presented
while the core is in reset are dropped and get no residual. Counting the first rising edge at
which ``core_rst_n`` is sampled high as edge 1, the first sample accepted is the one
whose valid is high at edge 3 (edge 4 if ``core_rst_n`` rises inside the synchronizer's
setup window).

A configuration reset alone clears the packet port and both halves of the crossing
handshake. A request in flight gets no response. If its register bus strobe had
already gone out, the access completes in the partition, otherwise it never happens.
``cfg_in_ready`` and ``cfg_out_valid`` are low while ``cfg_rst_n`` is asserted. The core
domain keeps running: the canceller, an acquisition or tracking in progress and every
register of the core domain are not disturbed. The top's ``CORE_RESETS`` count returns
to 0.

No port accepts a transfer while the logic behind it is in reset. ``cfg_in_ready`` is
low while either reset port is low, and the front-end valids are ignored while the core
is in reset.

Number formats
--------------

Every value is an integer in two's complement unless marked unsigned. Every rounding adds
half an LSB and shifts right arithmetically. ``sat`` limits to the stated width,
``wrap`` keeps the low bits, and ``>>>`` alone is a shift without rounding.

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
atom energy E             sat32((sum of abs(a[n])^2) >>> 9), unsigned, no rounding
z entry, Gram entry       sat32((sum of conj(a[n]) y[n]) >>> 9), and conj(a_old) a_new, no rounding
G^-1 entry (pursuit)      32-bit I and Q, P_int = 2^48 inv(G_int), G_int in Gram units
P entry (tracking)        32-bit I and Q, 2^57 inv(R_int), R_int = sum of lambda^k u u^H
vector operand            18-bit mantissa per component with one shared exponent
matrix-vector product     each product floored by 2^22 (``MATVEC_DROP``) before it is summed,
                          32-bit I and Q accumulator per row
reciprocal                17-bit quotient q and a shift, 1/x about q / 2^shift
gamma                     scale 2^16, 48 bits
lambda                    LAMBDA / 65536, reset 0xFF80 (1 - 2^-9)
lambda^-1/2 and lambda^-1 2^16 + ((65536 - LAMBDA + 1) >> 1) and min(2^17 - 1, 2^17 - LAMBDA), scale 2^16
PEAK_FLOOR                metric units at block exponent 0
SCHUR_FLOOR               Gram units, the scale of E
ENERGY_FLOOR              sum of abs(u)^2 over one reference's taps, 16-bit integers
INIT_P                    P diagonal at the tracking scale 2^57, a signed word (use 1 to 2^31 - 1)
========================= ======================================================================

Because R_int is about 512 G_int for lambda = 1 - 2^-9, one matrix word holds both
G^-1 after pursuit and P in tracking, and no rescaling is needed at hand-over. A dropped
product is below 2^27 in magnitude and a row has at most 16 terms, so a matrix-vector
sum always fits its 32-bit accumulator. The estimator's arithmetic, operation by
operation, is model/estimator_math.py.

Acquisition
-----------

An acquisition (``START_ACQ``) captures a snapshot and runs matching pursuit on every
chain in ``CHAIN_MASK``. All chains run in step, because they share the broadcast
stream. Each iteration k (k = 1 to 16) runs one correlation pass, one atom sweep,
ceil((k-1)/min(N,4)) Gram sweeps, the bordering and projection of each chain in turn,
and then the residual sweeps for the next pass.

Capture and the capture marker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator sends ``CAPTURE_ARM`` to every lane, waits 8 cycles and gives the
sequencer the capture command. The top registers the command at its pin and accepts it
in the next cycle. It then restarts its snapshot write at position 0 with the first
reference word that reaches its port register after that cycle, and takes the 256th
word as sample 0 (position 255). It raises ``live_mark`` with that sample's live words
at every lane, stops after position 766 and reports the end to the estimator in the
next cycle. The snapshot therefore holds time indices -255 to 511 (767 words in 768
words of macro), and a capture takes 767 sample periods (6,136 cycles) from the
command. Snapshot position p equals index + 255 and lives in macro p/256 at address
p%256.

The restart is needed because the snapshot of the previous acquisition is still read
by its sweeps until the new command, so the samples before sample 0 can only be written
after it. An armed lane starts its capture at the sample that carries ``live_mark``, so
the top and all lanes count from one flagged sample. The lane writes samples 0 to 511
into its received snapshot and, in the same cycles, r = wrap16((y + 1) >>> 1) into its
residual snapshot (two samples a word, sample 2a in bits [31:0]). It then reports the
block exponent of that copy with ``DONE``.

Block exponent
~~~~~~~~~~~~~~

The block exponent s is the largest s with (m << s) <= 32767, where m is the largest of
abs(r_I) and abs(r_Q) over the lane's 512 residual samples as it last wrote them. This
equals 15 less the bit length of m. Each lane takes its exponent from its own last
write, which is either the capture copy or the last residual sweep of its own
recompute. The estimator flags that sweep for each lane separately, so a lane whose
recompute needs fewer sweeps than another's keeps its exponent through the sweeps in
which it writes nothing. A window of zeros has
s = 15, and a window whose largest magnitude is 32768 has s = 0. The exponent lets a
residual 40 dB below full scale still fill the correlator's 8-bit input.

Correlation pass
~~~~~~~~~~~~~~~~

Candidate c = 4d + r is reference r at delay d, for d = 0 to 255. A pass correlates the
residual with all 1,024 candidates:

  c(d, r) = sum over n = 0..511 of conj(x_r[n-d]) r8[n]

Sub-pass p (p = 0 to ceil(1024/N) - 1) covers candidates pN to pN+N-1. The lane counts
the sub-passes itself from its ``PASS`` message on. With d_lo = floor(pN/4) and
d_hi = floor(min(pN+N-1, 1023)/4) the sequencer streams snapshot positions 255-d_hi to
766-d_lo, which is 512 words, or 513 when the sub-pass spans two delays (one lead
word). Candidates above 1023 in the last sub-pass are idle. Sub-passes follow back to
back, so the pass takes

  T_pass(N) = 512 ceil(1024/N) + (number of sub-passes that span two delays) cycles.

================= ========== ============ ===========================
N                 sub-passes T_pass       N T_pass against 524,288
================= ========== ============ ===========================
2 (this design)   512        262,144      exact
3                 342        175,274      +0.29%
4                 256        131,072      exact
5                 205        105,164      +0.29%
6                 171        87,722       +0.39%
================= ========== ============ ===========================

Every N stays within the 1% limit. ``PASS_CYCLES`` reads T_pass(N). At the end of a
sub-pass the lane writes its finished candidates into the correlation buffer (word
address d, candidate r in bits [32r+31:32r], {c_Q, c_I}). Candidates of a delay whose
word is not yet complete wait in a staging register, because the macro has no write
mask. This happens at every N except 4 (at N = 2 every sub-pass yields half a word).
Each complete word goes to the estimator as ``CORR_WORD``, whose header carries the
delay and the pass's block exponent.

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

The reciprocal saturates, so a muted reference can never divide by zero. When every
chain has ended, the estimator writes each chain's taps to its lane (``TAP_WRITE`` for
all 28 entries, unused ones invalid, then ``TAP_COMMIT``), one chain after the other.
The estimator's 16 slot registers of a chain hold the found taps in pursuit order and
the rest all zero.

Sweeps
~~~~~~

Between passes the top streams the snapshot window that the lanes need, and each lane
uses its first min(N,4) correlators as general complex multiply-accumulators.
Correlators beyond the fourth serve passes only. With a[n] = x_ref[n-d] for n = 0 to 511:

============ ============================================================================
sweep        result
============ ============================================================================
atom         copies the new atom into the correlation buffer (four samples a word), then
             sends E and the new entry of z = conj(a) y (``ATOM_RESULT``)
Gram         g = conj(a_old) a_new for up to min(N,4) old atoms (``GRAM_RESULT``)
residual     up to min(N,4) taps of one delay group, or of two chained groups (below):
             acc = base - sum of h a over the taps, then r_new = wrap16((acc + 2^15) >>>
             16), base = y << 15 for the first sweep of a recompute and r_stored << 16
             otherwise, block exponent on the lane's sweep flagged last
============ ============================================================================

A sweep streams positions 255-d_max to 766-d_min, where d_min and d_max are the smallest
and largest delay that any lane uses in it, so it is 512 + d_max - d_min words long and
767 words at most.

After iteration k the residual is recomputed from y with all k taps, because the
projection changes every h. The estimator takes each tap from the chain's H words (see
below) and walks the delay groups in ascending delay, with the references of a group
ascending. A sweep carries at most min(N,4) taps, so with N = 2 or 3 a group of more
than N taps is split into several sweeps of its lowest references. Each lane's first
sweep of a recompute is flagged first and its own last sweep last. No residual sweep
follows the last iteration.

A regressor capture writes correlation buffer words 0 to 7, and an atom sweep or a
chained residual sweep words 0 to 127, so the buffer shows the last pass only until the
next sweep or capture.

Chained residual sweeps
~~~~~~~~~~~~~~~~~~~~~~~

A residual sweep carries two delay groups of a chain where it can, so that a recompute
of k one-tap groups takes ceil(k/2) sweeps instead of k. The sweep that finishes a group
(the lower group, delay d_lo) also carries the next group of the walk (delay d_hi) when
both of these hold:

* the next group holds exactly one tap,
* the lower group's taps in this sweep leave one of the min(N,4) correlators free.

The walk then goes on after d_hi. Every other group gets a sweep of its own, as does the
last group of an odd count. Because the groups are taken in order, d_hi - d_lo is
anywhere from 1 to 255. Both groups enter one accumulation and are rounded once:

  acc = base - sum over the lower group of h a[n] - h_hi x_r[n - d_hi]

A chained recompute therefore differs from the same taps in separate sweeps by the
roundings that it leaves out, at most one LSB of r/2 for each. The pairing depends on
the taps only (and on N), and the model follows it, so the residual stays exact. The
wrap rule below still applies to every partial.

The lane updates sample n = p - 255 + d_lo when snapshot position p arrives, as for the
lower group alone. The higher group's sample of reference r for that n arrived
g = d_hi - d_lo positions earlier, so the lane keeps it:

* While the higher group's positions 255 - d_hi to 766 - d_hi stream, the lane copies
  reference r into correlation buffer words 0 to 127, four samples a word, as in an atom
  sweep. Ring 0 of the Gram sweep reads the copy back in order, in any cycle without a
  copy write, once a word is complete. A word is complete three positions after its
  first sample and is in the ring two cycles after its read, so the buffer serves every
  gap of eight or more. At a gap of eight the word is in the ring two positions before it
  is used, since the buffer alone serves gaps of six or more (the lane unit testbench at
  N = 4 passes with the delay line limited to gaps below six and fails with it limited to
  gaps below five).
* For gaps of 1 to 7 the lane takes the sample from a seven-word delay line of
  reference r, shifted with every word of the sweep.

The higher group's tap uses correlator 0 and the lower group's taps correlators 1 up.
The sweep streams positions 255 - d_hi to 766 - d_lo for this lane, so the window rule
above, with d_max and d_min taken over every delay that a lane uses, is unchanged. The
``RESIDUAL`` message that chains two groups is given in doc/interface.rst.

Bordering and projection
~~~~~~~~~~~~~~~~~~~~~~~~

The estimator has one matrix datapath with one complex multiplier and one reciprocal,
shared by the four chains. It borders the chains one after the other in each iteration,
and it serves them one after the other in tracking. For the new atom with energy E and
Gram column b, it forms w = G^-1 b, the Schur complement E - b^H w and its reciprocal,
writes the new column and diagonal, and adds w w^H / (E - b^H w) to the old block. It
then computes h = G^-1 z.

Only the upper triangle of G^-1 is stored. For a matrix-vector product the datapath
reads each entry above the diagonal twice and passes it through the multiplier once for
its row and once, conjugated, for its column. The diagonal of a column is taken first
and its vector element is held in a register. The rank-one scaling uses the idle cycle
between two rank-one items. The unit bench tests/unit/est (``tb_est_matrix``, sixteen
random atoms on one chain) measures 7,939 cycles for all sixteen borderings of one
chain, the last one 1,033.

Each chain has its own Gram macro. While chain c is bordered or updated, the datapath
also uses spare words of the other three chains' macros, which is why the chains are
served one at a time:

============ ========== ======================================================
macro        words      contents while chain c is worked on
============ ========== ======================================================
chain c      0 to 135   upper triangle of G^-1 or P, entry (i,j), i <= j, at
                        j(j+1)/2 + i
chain c      136 to 151 z, entry k at 136 + k
chain c      152 to 167 Gram column b of the new atom
chain c      216 to 231 H after bordering, or the tap steps after an RLS update
chain c      232        atom energy E of the new atom
chain c^2    168 to 183 vector operand a
chain c^1    184 to 199 vector operand b
chain c^3    200 to 215 the sixteen accumulator rows, {Q[31:0], I[31:0]}
============ ========== ======================================================

A Gram word is 32-bit I (low) and Q (high) unless the table says otherwise. The
residual sweeps take their taps from words 216 to 231 of the chain's own macro.

The support lists are two ``fakeram_32x46`` macros. Chain c uses macro c/2 at address
16 (c%2) + slot, and a word holds [45:38] delay, [37:36] reference, [35:18] h_Q and
[17:0] h_I. The estimator's TAP, TAP_I and TAP_Q registers read these words.

Tracking
--------

With ``TRACK_EN`` set, the estimator serves the chains in turn. For each update it sends
``TRACK_CAPTURE`` to the lane, which returns, for the next sample, the residual e and the
regressor u_j = x_ref_j[n - d_j] of every valid tap of the active bank in tap order
(``REGRESSOR``, whose count is the number of valid entries). The residual e is the
received sample less the echo of the active taps, whatever the lane's cancel enable (lane
``CONTROL``), so a lane with the enable at 0 returns the residual that it would give at 1,
and tracking a bypassed chain keeps its taps. The capture starts at the next sample
period that begins with a live word, and a capture window that ends in a pause is taken
again at the next one. The estimator then runs one RLS update on the
chain's matrix with phi = conj(u):

* gain numerator q = P phi,
* gamma = lambda + phi^H q and its reciprocal, where gamma <= 0 skips the update and sets
  the sticky ``SKIPPED`` status bit,
* the tap update h = sat18(h + q e / gamma), whose saturation does not set
  ``SATURATED``, written back to the lane with ``TAP_WRITE`` for the valid entries and
  ``TAP_COMMIT``, and to the slot registers,
* the matrix update P = S (P - q q^H / gamma) S, where S is diagonal with
  s_i = lambda^-1/2 when both of these hold, and s_i = 1 otherwise:

  * the regressor energy of tap i's reference (the sum of abs(u_j)^2 over that
    reference's taps) is at least ``ENERGY_FLOOR``,
  * P_ii, read at the start of the update, is at least 0 and below 2^30 (half of full
    scale, ``P_CEILING``).

  Every entry saturates to 32 bits, and an update in which any term, sum or scaled
  entry saturated sets the sticky ``SATURATED`` status bit.

The factors are fixed point at scale 2^16 and taken from ``LAMBDA`` as the update starts.
lambda^-1/2 is the first-order f = 2^16 + ((2^16 - ``LAMBDA`` + 1) >> 1), held at 92,681
for ``LAMBDA`` below 0x2BEE. An entry whose row and column both take it is scaled by
lambda^-1 = ceil(f^2 / 2^16), an entry where only one does by f, and any other entry by 1,
and each scaled entry is rounded to a whole LSB. The scale of every entry is therefore the
product of its row's and its column's factors, except that lambda^-1 exceeds f^2 by less
than 2^-16, by the same amount e in every entry where both factors apply. The scaled
matrix is S P S + e A P A, where A keeps the rows and columns of the slots that take f.
The second term is positive semidefinite, so the scaling keeps a positive definite P
positive definite at every ``LAMBDA``, apart from the rounding of each entry. Near 1 the
rounding of f makes lambda^-1 step by whole LSBs: 0xFFFE and 0xFFFF both give 65,539 /
2^16, and the reset 0xFF80 gives 65,665 / 2^16.

The lane sends the regressor reference by reference, and the estimator keeps one running
energy sum. It compares a reference's energy with ``ENERGY_FLOOR`` as that reference's
last regressor word arrives, within the capture and before the matrix update starts.
``LAMBDA`` and ``ENERGY_FLOOR`` are sampled at the start of each update.

The energy rule keeps P from winding up while a reference is muted. The ceiling covers
what the energy rule cannot see: a narrowband reference (a tone, or two references that
carry one signal) leaves a direction inside its taps unexcited while its energy stays
above the floor. Without the ceiling P grows along that direction by 1/lambda every
update, until its entries saturate and P is no longer positive definite, after which
updates are skipped or the taps diverge. With it a diagonal entry never exceeds
2^30 lambda^-1, with lambda^-1 as the factor above gives it.

Saturation and the gamma <= 0 skip are guards, and ``SATURATED`` and ``SKIPPED`` show
when they act. They act only once P has lost positive definiteness. The ceiling bounds P
along a direction that no regressor excites, and the scaling keeps P positive definite,
so with ``LAMBDA`` above 0 the guards did not act in any run of the reference model's
sweep (``python3 model/lambda_sweep.py``; four taps loaded with ``INIT_P`` 0x4000_0000,
2 LSB of noise):

* a tone at fs/8 of 9,000 on two taps at adjacent delays and uniform samples of 8,000 on
  two others, for 2,500 updates with the regressor every 36, 37 and 74 samples, at every
  16th ``LAMBDA`` from 0xC000 to 0xFFF0, at every value within 40 of 0xCFB5, 0xDA00,
  0xE0B0, 0xE560, 0xE8D8, 0xEB84 and 0xF302, and at 0xFFFF: 4,668 runs, in which the
  smallest eigenvalue of P stayed above 2.6 x 10^5 and every tap within 5 LSB of the echo,
* the same tone at 0xFFFF for 70,000 updates,
* uniform samples on four references for 2,500 updates at every multiple of 0x400 from
  0x400 to 0xBC00 and at 1, 2, 4 and so on to 512.

Release 1.3's first-order lambda^-1, 2^17 - ``LAMBDA``, was not the square of lambda^-1/2,
and the same tone then made P indefinite in bands of ``LAMBDA`` around the values listed
above. At ``LAMBDA`` 0, gamma is the quadratic form alone and the update leaves P singular
along the regressor, so rounding makes it indefinite: in the sweep the guards acted from
the eighth update (the testbench's saturation case relies on this value). Once a guard has
acted, most updates of the chain are skipped and the rest saturate P until the chain is
loaded again by ``LOAD_TAPS`` or acquired.

Tracking follows the echo only as closely as the tap update's rounding allows, because an
increment below half an LSB of the Q3.15 tap is lost. In the reference model
(``python3 model/lambda_sweep.py --step``: 16 taps a chain on four references of uniform
samples, 2 LSB of noise, the regressor every 115 samples, four seeds), after every tap of
the echo steps by 400 LSB, the taps over updates 2,500 to 3,000 after the step lie up to
32 to 36 LSB from the new echo at the reset ``LAMBDA`` (echo 44 to 45 dB down) and 6 to 8
LSB at 0xFE00 (60 to 61 dB down).

Update time and interval
~~~~~~~~~~~~~~~~~~~~~~~~

The reciprocal feeds the matrix update, so the update cannot overlap itself. The unit
bench tests/unit/est (``tb_est_matrix``) measures 719 cycles in the datapath for a
sixteen-slot update. With the regressor capture, the tap update and the write-back an
update takes about 970 cycles, so each chain is updated about every 3,880 cycles when
all four chains track. The limit is 4,096 cycles.

The top-level testbench's tracking run (``+test=tracking``, 16 taps on every chain, on
the RTL before the P_ii ceiling was added) measured an interval of 3,670 to 3,835
cycles from polled ``RLS_UPDATES``, with ``RLS_MAX_INTERVAL`` reading 3,686. The
interval does not depend on N: the shipped N = 2 design measures 3,680 cycles on every
chain, and ``RLS_MAX_INTERVAL`` reads 3,680. The margin to the limit is about 6%, and it must stay
above 5% (3,890 cycles).

Tracking during a command
~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator tracks the chains of ``CHAIN_MASK`` or ``TRACK_MASK`` (doc/interface.rst)
that are not in the command in progress, so an acquisition, pass or load of some chains
does not stop the updates of the others. One controller runs both, and it shares the
resources as follows:

* The matrix datapath, the support lists and the estimator's link words are used by one
  step at a time, because the controller runs either a command step or an update.
* While chain c is updated, the datapath borrows words 168 to 215 of the other three
  Gram macros. A bordering uses the same words, and an update never starts inside one,
  so they are free at every step boundary. The words that an acquiring chain keeps
  (0 to 167 and 216 to 232 of its own macro) are outside them. Atom and Gram sweeps end
  with lane results written into the acquiring chains' Gram macros, whose ports the
  datapath would take first, so no update runs while such a sweep is in flight.
* Captures, passes and residual sweeps use the sequencer and the lanes of the command,
  and their replies go to no Gram macro. Updates therefore run back to back while they
  are in flight.
* A tracked lane is never in the command, so its link carries only ``TRACK_CAPTURE``,
  ``REGRESSOR``, ``TAP_WRITE``, ``TAP_COMMIT`` and ``DONE``. The controller notes the
  tracked lane's replies apart from those that a command waits for.
* The peak search's squarer also forms the regressor energy. It takes the regressor
  sample in every cycle that holds one, and the candidate walk waits for that cycle. A
  regressor holds at most 17 words, and a lane sends at most one correlation word every
  512 cycles at N up to 4 (two at N = 5 and 6, for which the peak search keeps two
  words), so no word is lost.

A command step (a pass, an atom sweep, a Gram sweep, one chain's bordering with its tap
store, a residual sweep, or the write-back) starts only when every tracked chain
has been updated since the previous step started. At most one step therefore falls
between two updates of a chain, and with t tracked chains, update time U and longest step
S the interval is at most

  I = t U + S

The longest step is the sixteenth bordering with its tap store, 1,033 + 17 cycles plus
the step's start, about 1,055 cycles. With three chains of 16 taps tracked (U = 920
cycles, from the 3,680 that the tracking run measures for four) I = 3,815 cycles, within
the 5% margin. With the rounder estimate of 970 cycles an update, I = 3,965 cycles, which
meets the limit but not the margin, so the margin rests on the measured update time. The start of a command is not a step. An acquisition or a pass captures
for 6,137 cycles right after it, in which every tracked chain is updated, and a load
checks its slots for 17 cycles a chain before its write-back step. If no chain is
tracked, the command runs cycle for cycle as before.

The testbench's track_during_acq run checks the interval while one chain acquires one tap
and three chains track 16 taps each. It measured 3,312 cycles, from ``RLS_MAX_INTERVAL``
and from the lanes' commit spacing alike. Its longest step is the atom sweep. The
track_commands run (``make track-commands``) tracks the same three chains while the
fourth runs ``LOAD_TAPS`` of 16 taps, ``START_PASS`` and a 16-tap acquisition, and
measures 3,064, 2,776 and 3,816 cycles. The last is I = t U + S with the sixteenth
bordering as S, one cycle above the estimate of 3,815, and within the 5% margin.

Acquisition time
----------------

The worst case is a 16-tap acquisition of all four chains with full sweep windows (W =
767 words), with every delay distinct at N = 3 or more, and at N = 2 with the delays
shared in the way that needs the most residual sweeps. With K = 16 taps and N
correlators, the count from
the estimator's ``START_ACQ`` to the acknowledge of the last commit is

  T_acq = T_cmd + T_cap + K (T_pass(N) + 30) - 4 + K (W + 62) + G(N) (W + 52)
  + R (W + 176) + 8 C + 4 (B + K) + sum over k of (4 (k + 1) + 11) + T_wb

where G(N) = sum over k of ceil((k-1)/min(N,4)) is the number of Gram sweeps (64 at
N = 2, 36 at N = 4), and R and C are the numbers of residual sweeps and of chained ones.
With every delay distinct, the recompute after iteration k has k one-tap groups and
takes ceil(k/2) sweeps, floor(k/2) of them chained, so R = 64 and C = 56 over k = 1 to
15. Groups that share a delay never need more sweeps at N = 3 or more. At N = 2 they
can, because a group of two taps fills both correlators and is never chained, and a
group of three is split. ``python3 model/budget.py`` takes the worst way that k taps can
share delays, which at N = 2 gives R = 80 and C = 14 (for k = 4, a one-tap group and then
a three-tap group). The terms are:

========= ========== ====================================================================
term      cycles     content
========= ========== ====================================================================
T_cmd     76         slot clearing, ``CAPTURE_ARM`` and the 8-cycle wait
T_cap     6,137      767 sample periods of capture and the end cycle
30        a pass     ``PASS`` message, wait, sequencer start and end, 4 fewer after the
                     capture
62        a sweep    atom sweep: peak search, headers, wait, sequencer start and end
52        a sweep    Gram sweep: headers with up to four old atoms, wait, start and end
176       a sweep    residual sweep: the scan of each chain's 16 slots for its next delay
                     group and the one after it, the taps, wait, start and end
8         a chained  the chained tap's two link words, four chains
          sweep
B         7,939      sixteen borderings and projections of one chain
K         a chain    one cycle to start each bordering
4 (k+1)   an         the chains' taps stored in the support lists after bordering
+ 11      iteration
T_wb      497        write-back of all 28 entries and the commit, four chains
========= ========== ====================================================================

B is measured by the unit bench tests/unit/est (``tb_est_matrix``, sixteen random atoms
on one chain). The other terms were read from a cycle trace of the estimator's
sequencer commands in the top-level testbench's acquisition run at N = 4, and the
chained term from the message length.

=================================== ============= ===================================
part                                N = 2         N = 4
=================================== ============= ===================================
command and capture                 6,213         6,213
passes, 16 of T_pass(N)             4,194,780     2,097,628
atom sweeps, 16                     13,264        13,264
Gram sweeps                         52,416 (64)   29,484 (36)
residual sweeps                     75,552 (80,   60,800 (64, 56 chained)
                                    14 chained)
bordering                           32,604        32,604
tap write-back                      497           497
total                               4,375,326     2,240,490
=================================== ============= ===================================

The requirement's bound is 2,300,000 cycles with four correlators, so the worst case at
N = 4 has a margin of 2.59%, and it lies
below the plan's 2,270,000 cycles (a margin of 2%). Without chaining the residual sweeps
took 120 x (W + 176) = 113,160 cycles and the total 2,292,850. The plan asked for two
groups at least eight apart, which leaves groups within seven samples of each other
unpaired. A chain that finds its first eight taps at delays 0 to 7 and the rest at 8 to
15 (the acquisition case's chain 0 holds delays 0 to 15) then gets no pair in its first
eight recomputes, and even a best matching of the other seven leaves R = 92 and about
2,266,000 cycles. The delay line for gaps below eight lets any two groups pair. The one-multiplier datapath raised the bordering from
the plan's 10,000 cycles to 32,604.

``make acquisition`` runs the testbench's acquisition case (tests/cases/acquisition,
every delay distinct) twice: on a copy of the RTL built with N = 4, held to 2,300,000
cycles, and on the shipped N = 2 RTL, held to the formula's worst case. At N = 4 it
measured ``ACQ_CYCLES`` = 2,239,245, and 2,239,349 cycles from the host's command,
which adds the configuration crossing. Before chaining the same run measured 2,290,645
and 2,290,740. The case's 116 sweeps are 742 to 767 words long, 756 on average, and the same
formula with the case's own windows and pairs gives 2,239,236 cycles, 9 fewer than
measured. The worst case is 0.06% above the run.

At N = 2 it measured ``ACQ_CYCLES`` = 4,358,469 (4,358,571 from the host's command). The
formula gives 4,359,096 with the case's own windows and pairs, 0.01% above the run, and
4,375,326 in the worst case, 0.39% above it. ``python3 model/budget.py`` prints these
tables and the count for every N, and the check fails if the N = 4 run exceeds 2,300,000
cycles, if the N = 2 run exceeds the worst case, or if the formula drifts more than 1%
from either run.

Acquisition with tracked chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While t chains outside the command are tracked, every step after the capture waits until
each of them has been updated since the previous step began (see "Tracking during a
command"). An acquisition of a chains then grows by at most

  T_track = (2K + G(N) + aK + R + 1) (t U + 1)

where the first factor counts its passes, atom sweeps, Gram sweeps, borderings, residual
sweeps and the write-back, U is the longest update of a tracked chain (about 970 cycles
at 16 taps), and the 1 is the cycle in which a step starts. Passes and residual sweeps
overlap the updates, so a run stays well below the bound. ``ACQ_CYCLES`` includes the
growth. With no chain tracked the term is 0 and the schedule is unchanged, so the worst
case above, which acquires all four chains, keeps its count. A 16-tap acquisition of one
chain at N = 2 with three chains tracked grows by at most 193 x 2,911 = 561,823 cycles
(R = 80).

The testbench's track_during_acq run (one tap on chain 3 of the muted case at N = 2,
chains 0 to 2 tracking 16 taps each) measured ``ACQ_CYCLES`` 275,008, against 269,135 for
the same acquisition with no chain tracked. The 5,873 cycles lie within the bound of
4 x 2,911 = 11,644.

Floorplan
---------

The die is a rectangle with the long edge south. The south strip holds the port
registers, and the partitions stand in one row above it, with the estimator in the
middle so that the four lanes are at equal distance from it in pairs. Partitions are
taller than the plan's 177 um, so that the die comes near 1.7:1 with the measured
partition widths. The outline is fixed at RTL freeze.

============================ ====================== =============================================
region                       place (um)             contents
============================ ====================== =============================================
die                          457.920 x 267.840      aspect 1.71, 122,649.3 um^2
south strip                  y 0 to 25, full width  port registers, live distribution, residual
                                                    collection, broadcast distribution
west column                  x 0 to 44.06, above    configuration interface and decoder, register
                             the strip              bus root, snapshot (three macros), sequencer
``u_lane0``                  x 50.11, y 30.24       77.76 x 226.80
``u_lane1``                  x 134.78, y 30.24      77.76 x 226.80
``u_est``                    x 219.46, y 30.24      62.21 x 226.80
``u_lane2``                  x 288.58, y 30.24      77.76 x 226.80
``u_lane3``                  x 373.25, y 30.24      77.76 x 226.80
north channel                y 257.04 to 267.84     estimator links, register bus, sequencer
                                                    commands, scan
============================ ====================== =============================================

Sizes and margins
~~~~~~~~~~~~~~~~~

The outline is derived from the synthesized standard-cell area A of each partition by
python3 flow/outline.py, which writes flow/settings/outline.tcl. The cells grow by a
factor g from synthesis to the routed design (scan, taps, clock tree, hold and repair
buffers), measured on each routed partition: 1.18 in a lane and 1.16 in the estimator
(``placement_growth`` in the partition's settings). For a partition of height H the core
width is

  W_core = (g A / U + M) / (H - 2 x 1.08) + 2 x c

where U is the target utilization (50% in lanes, 52% in the estimator), M the macro
area (4,213 um^2 in a lane, 2,945 um^2 in the estimator), c the number of macro columns
times the 2 um halo, and 1.08 um the core margin on each side. The partition width adds
the two margins and is rounded up to 0.432 um (site and M5 pitch). The height is taken
in steps of 2.16 um (rows and M4 pitch). The row origins follow west to east with 6 um
channels, rounded up to 1.728 um (a common multiple of the M1 to M7 pitches). The die
height is the strip (25 um), a 5.24 um gap, the row and the north channel (10.8 um,
limit 12 um). Of all heights, the script takes the one whose die is nearest 1.7:1, and
it must be within 2% and at least 340 um wide.

============== ========= ========= ========== ========== ========== ===========
level          width     height    die        core       macros     free core
============== ========= ========= ========== ========== ========== ===========
ec_lane        77.760    226.800   17,636.0   16,982.8   4,213.4    12,769.4
ec_estimator   62.208    226.800   14,108.8   13,489.2   2,945.2    10,544.0
griffin_ec     457.920   267.840   122,649.3  121,086.3
============== ========= ========= ========== ========== ========== ===========

Lengths are in um and areas in um^2. The outline was derived from the two-correlator
synthesis at RTL freeze, with the RTL, and stands in flow/settings/outline.tcl, which
``make outline`` writes again only on request. Utilization counts standard-cell area (taps, clock tree and buffers in, fill
and decap out) over core area less macro area.

The die width is the west column (44.06 um, two sub-columns of snapshot macros at x =
6.05 and 26.78 um), a channel beside it, the row with its four channels and a channel
at the east edge. The south strip carries about 400 to 650 wires against more than
1,500 tracks. The north channel carries about 300 to 450 wires, and at 10.8 um it gives
about 640 tracks (the plan's 700 for 11.88 um, scaled by height).

Macros
~~~~~~

Macro pins are on their west edge on M4. In a lane the received and residual snapshots
and the correlation buffer stand in a column on the west side, mirrored (``MY``) so
that their pins face east, and the four reference history SRAMs stand in a column on
the east side, unmirrored with pins facing west. Both columns start at the core's south
edge, next to the live and broadcast pins, and leave the north of the lane to the link
and register logic. The estimator's four Gram macros and its two support-list macros
hang in one mirrored column from the north edge of its core, next to its pins. The
snapshot macros are mirrored. Macro halos are 2 um.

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
estimator  4 x ``fakeram_256x64``        16.72 x 42    G^-1 or P triangle, z and working
                                                       words of one chain
estimator  2 x ``fakeram_32x46``         6.08 x 11.2   support lists, two chains each: delay
                                                       8, reference 2, tap 2 x 18 bits
========== ============================= ============= ====================================

That gives 3 + 4 x 7 + 6 = 37 macros. Every macro sits behind a wrapper, one per size.
The macros are single-port, and read data is valid only in the cycle after a read.
Each wrapper clocks its macro through a clock gate enabled by the macro's chip enable,
so that the macro's clock pin sees an edge only in an access cycle, and the macro's model
charges its clock power only then. The wrapper's read-valid flag stays on the free clock,
and read data is masked outside read-data cycles as before. In scan shift the gate's test
enable clocks the macro in every cycle. At the clock tree the layout swaps each of these
gates for the kit's ``ICGx4`` cell, places it beside the macro's clock pin and feeds it
from the input of its leaf buffer, so that the macro is clocked with the flops.

Spare cells
~~~~~~~~~~~

Every level carries banks of spare cells, so that a later change of logic can be made in
the metal layers alone. A bank holds 14 RVT cells, each named ``spare_NNN_KIND``, where NNN
is the bank's three-digit index counted from 000.

================ ======================= ===============================================
kind             cell                    use
================ ======================= ===============================================
inv              ``INVx2_ASAP7_75t_R``   general logic, or the select of mux2
buf              ``BUFx2_ASAP7_75t_R``   general logic
nand2_0, nand2_1 ``NAND2x1_ASAP7_75t_R`` general logic
nor2_0, nor2_1   ``NOR2x1_ASAP7_75t_R``  general logic
aoi21            ``AOI21x1_ASAP7_75t_R`` general logic
oai21            ``OAI21x1_ASAP7_75t_R`` general logic
xor2             ``XOR2x1_ASAP7_75t_R``  general logic
mux2             ``AO22x1_ASAP7_75t_R``  a 2:1 multiplexer with the bank's inverter on
                                         the select, because the kit's 7.5-track library
                                         has no multiplexer
and2             ``AND2x2_ASAP7_75t_R``  the flop's synchronous reset gate, with its
                                         output wired to the flop's D
flop             ``SDFHx1_ASAP7_75t_R``  a spare register. The kit has no scan flop with
                                         a reset, and every register of the design
                                         resets synchronously through a gate before D
tiehi            ``TIEHIx1_ASAP7_75t_R`` a constant 1 for a patch
tielo            ``TIELOx1_ASAP7_75t_R`` holds every input of the combinational spares
                                         and of the AND2 low
================ ======================= ===============================================

The banks are placed by flow/spares.tcl, a stage of its own between the power grid and
the scan stitching, after a first global placement. The script finds every register of
the level by query and takes the registers in order of y, then x. A register that has no bank within the level's radius
starts a new bank at its own position, with the distance taken as the Manhattan distance
from the register's centre to the bank's centre. A second pass covers the registers of
the modules that late changes touch most in the same way with a smaller radius, the dense
radius. The banks are then legalized and held FIRM, so that later placement and repair do
not move them.

================ ====== ============ ========================================= ============
level            radius dense radius registers at the dense radius             bound on the
                                                                               final layout
================ ====== ============ ========================================= ============
``ec_lane``      25     10           ``u_regs.*``                              35 and 20
``ec_estimator`` 25     10           ``u_regs.*``, ``u_control.command*``,     35 and 20
                                     ``u_control.*state*``,
                                     ``u_control.step*``,
                                     ``u_control.after*``
``griffin_ec``   70     30           ``u_regs.*``, ``u_config.*``,             80 and 40
                                     ``u_sequencer.*``
================ ====== ============ ========================================= ============

Distances are in um. The final layout is judged against the bound, which is the radius
plus 10 um at either radius. The margin is needed because the banks are placed at the
registers' positions after the first global placement, and the timing-driven placement
that follows moves the registers by up to about 7 um (the estimator's placed layout of
release 1.2 put a dense register 17.2 um from its nearest bank).

The radii come from the timing of a patched path. The partitions signed off release 1.1
with +17.8 to +27.7 ps of setup slack at SS, so a patch gate must sit close to the
registers that it serves. At 25 um a patch adds at most about 50 um of wire, there and
back. With the flow's wire model (0.173 fF and 32 ohm a micron) one 25 um leg holds
4.3 fF and has an RC delay below 2 ps. Its load adds 10 to 16 ps to the delay of an x2
cell of the bank and 14 to 30 ps to that of an x1 cell at SS, as read from the kit's SS
Liberty tables at 20 to 40 ps of input transition. The top signed off release 1.1 with +168.2 ps,
which leaves room for the longer wires of a 70 um radius. The configuration registers,
the sequencer and the estimator's command logic are what late changes touch most, so
their registers get the dense radius.

The table gives the spares of the routed layouts of release 1.4 (``make spare-report``,
scripts/spare_report.py, which also lists every bank and holds the distances to the
bounds). Logic cells are the standard cells of the final layout less taps, fill and
decap, and placed cells count the taps too. A lane's figures hold for each of the four.

================ ===== ===== ============ ============ ============= ===============
level            banks cells share of     share of     largest       largest at the
                             logic cells  placed cells distance (um) dense radius (um)
================ ===== ===== ============ ============ ============= ===============
``ec_lane``      40    560   1.29%        1.22%        21.6          13.0
``ec_estimator`` 44    616   1.59%        1.51%        27.3          16.4
``griffin_ec``   27    378   3.47%        1.57%        57.6          37.7
================ ===== ===== ============ ============ ============= ===============

The spares take 62.4, 68.6 and 42.1 um2, and utilization rises by 0.49, 0.65 and 0.14
points with them (lane 51.08%, estimator 52.72%). Their leakage is below 0.1 uW at every
level at TT. The top's share of its logic is higher because its 10,891 logic cells are
few for their spread: the registers lie in the south strip, the west column and the
channels across the 458 um width of the die, so covering them takes more banks per logic
cell. Counted with its 13,124 taps, the top's share is 1.57%, within the 1 to 2% that
the partitions keep.

A spare flop is clocked from the clock net of its nearest register, with no clock gate of
its own. In the partitions it is an ordinary sink of the clock tree. At the top it is taken
off the clock net while the tree is built and then hung on the leaf of its nearest flop,
so that the spares take no part in the tree's clusters and the port registers keep their
arrivals within 30 ps of their mean. A spare flop more than 20 um from every flop of its
clock gets a leaf buffer of its own beside it, which keeps its clock pin within the 60 ps
slew limit. A bank stands in one row where the row clears the macros and their halos,
and otherwise as one column of cells, as in the channels between partitions. Its SE pin is on ``scan_en``, and the
scan stitching takes it into the level's chains by location with the other flops, so scan
stays full and the 24 chains of "Scan" hold. The flop's D comes from the bank's AND2, whose inputs are
tied low, so the flop captures 0.

The combinational spares have every input on the bank's TIELO and every output open,
except the AND2, which drives the flop's D. They and the two ties are dont_touch and
FIRM. The flop is FIRM but not dont_touch, because a dont_touch flop stops the clock tree
builder.

A metal-only change connects a spare's inputs to design nets, taking them off the tie,
and connects its output to the loads that it serves. A register that resets uses the flop
with its AND2, which takes the register's data and the active-low reset. The bank's ties
stay in place, as do the spares that the change leaves unused.

Pins
~~~~

The front-end buses and ``clk_core`` are on M7 at the south edge, in the front end's pin
order, on tracks at x = 0.016 + 0.064 t um from the die's south-west corner with one pin
every sixth track. In the ECO revision the residual group starts exactly 1,250 tracks
(80 um) further east, with its chain order reversed. The track of every group is listed
in the integration notes (doc/integration.rst). The die must be at least 340 um wide to
hold the ECO revision's residual group. The configuration pins are on M6 and the scan and
core reset pins on M4, at the west edge. Partition pins are on M5 at a pitch of 0.144 um,
with the live stream, broadcast and residual at a lane's south edge, and the estimator
links, register bus and scan at the north edges.

Timing budgets
~~~~~~~~~~~~~~

Port delays count from the mean clock arrival at the top's own registers of the port's
clock (the SDC's reference is the register nearest that mean).

====================================== ================================================
interface                              budget
====================================== ================================================
front-end buses, in and out            407 ps (40%), 509 ps in the ECO revision
configuration stream, in and out       1.8 ns on ``cfg_clk``
scan ports                             40% of the chain's clock period in shift (4 ns),
                                       in functional mode 50 ps on the ``clk_core``
                                       chains and 1.6 ns on chain 23
every port at the top                  driven by ``BUFx2_ASAP7_75t_R``, loaded with 5 fF
partition ports (except clock, reset,  610 ps in and out (60% of the core period), 40%
scan)                                  in shift
crossings between the two clocks       1,000 ps, data path only, hold not checked
both reset ports                       1,000 ps from the port, hold not checked
====================================== ================================================

A partition port is registered next to its pin, so the 610 ps go to the top's wiring
across the row and leave about 400 ps for the flop and its wire inside the partition.
The reset bound also covers the paths from the reset ports through the synchronizers'
clear to ``fe_res_valid``, ``cfg_in_ready`` and ``cfg_out_valid``. Cells and nets are
derated by 5% early and late, and the fakeram macros by 10%, because their one view
serves every corner. You can time the base revision against the ECO revision's 509 ps
with ``make whatif``.

Power and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static IR drop of 3% per rail is shared out as 1% in each partition and 2% in the
top, because the drops of the levels add. Partitions route on M1 to M6 with their power
pins on M6, and the top on M1 to M7. At most 32% of the cells may be SLVT. For IR
analysis the macros draw 4 mW per 256x128, 2 mW per 256x64, 1.5 mW per 256x32 and 0.5 mW
per 32x46.

The ECO revision
~~~~~~~~~~~~~~~~

Every port register must be within 30 ps of the mean clock arrival. The residual output
registers stand between the two residual pin groups (x = 200 to 330 um), so that the
ECO revision reroutes their outputs and adds buffers where a net needs them, and moves
no register. The strip keeps clock leaves, spare buffers and free sites along its whole
width. The RTL, the clock tree and both partitions are unchanged in the ECO revision.

Scan
----

Scan is full, with 24 chains, and no chain mixes clocks. Clock gates are the kit's
integrated cells behind ``ec_clock_gate``, with their test enable driven by ``scan_en``.
In the RTL the partitions and the top tie their ``scan_out`` bits to 0, and the chains
are stitched after synthesis, each level's flops split evenly over its chains.

============== ========= ============================== ===========================
scan_in bits   chains    domain                         flops a chain
============== ========= ============================== ===========================
[4c+3:4c]      4         lane c (c = 0 to 3), clk_core  1,913 to 1,914
[19:16]        4         estimator, clk_core            1,505
[22:20]        3         top, clk_core                  602 to 603
[23]           1         top, cfg_clk                   157
============== ========= ============================== ===========================

The lengths are from the chain lists of the placed levels of release 1.4 (``make
place-LEVEL``, build/LEVEL/scan_chains.txt), spare flops included. The plan's estimate of about 1,200 flops a chain holds
only at the top. The longest chain takes about 19 us to load at 100 MHz.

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
  undone by the later sweeps, and each lane takes the block exponent from its own last
  sweep only.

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

``python3 model/make_cases.py`` writes each case as a folder in tests/cases, for the
design's N (``NUM_CORRELATORS`` in model/lane.py), and ``python3 model/make_cases.py
CASE...`` writes only the cases named.
The stimulus of every case except the latency case is periodic (512 samples, or 1,024
for tracking) and must be sent in a loop. Every result is then the same whichever
sample becomes sample 0, so a testbench needs no control over the capture start.

The cases hold for every N except the correlation case's ``CYCLE_LIMIT`` word, which is
T_pass(N) (``pass_cycles`` in model/lane.py). The rounding of a residual sweep depends
on how delay groups are split and chained, which differs with N only for a group of
more than one tap (chain 0 of the pursuit case chains its two-tap group at N = 4 but not
at N = 2). The generator runs
each pursuit twice, at N = 4 from one sample 0 and at N = 2 from another, and stops if
the two results differ. The acquisition case's ``CYCLE_LIMIT`` is the requirement's
2,300,000 cycles, which applies at N = 4 only.

=================== ================================================================================
case                contents
=================== ================================================================================
latency             300 samples, 16 taps a chain at delays 0, 1, 2 and up to 255 with seven taps on one
                    reference, expected residuals (chain 3 is loaded with negated taps and saturates),
                    after 256 zero samples
correlation         one capture and one pass (``START_PASS``), expected 1,024 values a chain and the
                    block exponents
pursuit             echoes 40 dB below the first one, ``MAX_TAPS`` 5 and a peak floor of 16, expected
                    four or five taps on chains 0 to 2 and none on chain 3, which hears only the
                    muted reference 1. After the fourth tap chain 1 holds three taps at delay 100
                    and one at delay 103. At N = 2 it sweeps references 0 and 2 of delay 100 and
                    then reference 3 chained with delay 103, while chain 0 needs three sweeps, so
                    lanes 1 and 2 write nothing in the third sweep and must keep their exponents.
                    Reference 3 repeats every 128 samples times j, so two candidates tie in the
                    peak metric
muted               reference 0 muted, ``MAX_TAPS`` 1 and no floor, where chain 2 hears only the muted
                    reference and ends with no taps on the Schur complement
acquisition         16 taps a chain, every delay distinct, expected taps and the cycle limit
shift               reference 0 alone on every chain, reference 1 nearly dependent on it and reference 3
                    59 times their difference plus a tone, ``MAX_TAPS`` 4 and no floors. After the
                    first tap every candidate ties at metric 0, and the bordering of reference 3 has a
                    Schur complement of 2 and shifts its rank-one terms left by 25 bits
tracking            16 taps a chain, loaded with errors of up to 600 LSB, expected taps and tolerance
                    after ``UPDATES`` updates a chain
muted_tracking      the true taps and louder noise, with a second stimulus (``ref_muted.hex``,
                    ``rx_muted.hex``) in which reference 1 is muted. Reference 1 is also silent in
                    the last 255 samples of ``ref.hex``
narrowband_tracking the true taps, two of them on reference 0 at adjacent delays, ``LAMBDA`` 0xFE00,
                    with a second stimulus (``ref_narrow.hex``, ``rx_narrow.hex``) in which
                    reference 0 is a tone at fs/8. ``ref.hex`` carries the same tone on reference 0
                    in its last 255 samples
saturation          one tap a chain, ``LAMBDA`` 0, ``INIT_P`` 0x7FFF_FFFF and a constant reference, so
                    the first update of every chain saturates P and every later one is skipped
=================== ================================================================================

For the muted_tracking case you load the taps and track on ``ref.hex`` and ``rx.hex`` for 64
updates a chain, then on the muted stimulus for ``UPDATES`` (2,400) updates a chain, and
then on ``ref.hex`` and ``rx.hex`` again. Switch the stimulus only at its first line. Read
the taps when the muted updates are done, switch back, and wait until every chain has
committed 3 more updates. At most one update is in flight at the switch, so at least 2 of
them were captured on the resumed stimulus. Then clear ``TRACK_EN`` and read the taps
again. Every tap must be within ``TOLERANCE`` of the expected taps and within ``JUMP`` of
the value read before the switch back. The case runs at the reset ``LAMBDA``, so in its
2,400 muted updates an unprotected P winds up by 2^6.8, as in 10 ms of silence at the
longest update interval.

You run the narrowband_tracking case in the same way, with the tone stimulus in place of
the muted one for its ``UPDATES`` (700) updates a chain at ``LAMBDA`` 0xFE00. The tone
keeps reference 0's energy above the floor, so only the ceiling on P_ii stops the wind-up.
Without the ceiling P saturates and updates are skipped, which also sets ``SATURATED`` and
``SKIPPED``.

The received streams are made circularly, so the echo in the first 255 samples of a
stimulus comes from that stimulus's own last 255 samples. Both stimuli of a case therefore
end with the same 255 samples. After a switch at the first line, the received signal then
holds the echo of exactly the reference samples that were sent, which is what the lanes'
reference history holds. A stimulus pair that ends differently puts echoes of samples that
were never sent into the 255 samples after each switch, and the taps are then pulled away
from the expected ones whichever rule the estimator follows.

The taps after the switch back depend on which samples the updates captured, so the
generator tracks each of these cases on nine update schedules and derives its limits from
all of them. The RTL updates a chain of 16 taps every 460 samples and a chain of 14 taps
every 388, a capture every 115 or 97 samples. In the muted case its first capture is at
sample 257, chain 1 first. Six schedules use the RTL's spacing: its own start with the
switch back 0 or 3 periods after the second stimulus's updates end (the testbench reads the
taps first, which takes about 3 periods), and four other starts. Three use spacings of 59,
121 and 150 samples. A spacing
whose four updates share a large factor with the 1,024-sample period makes one chain visit
only a few lines (16 at 80 samples), which the limits do not cover. ``TOLERANCE`` is the
protected rule's largest tap error divided by 0.75, and ``JUMP`` its largest tap move
divided by 0.6, each rounded up to a whole LSB. The generator stops if any other
rule moves a tap less than 1.5 ``JUMP`` at any schedule, or if the rule with no protection
ends within 1.3 ``TOLERANCE`` at the measured schedules (the muted case's two, or all six
at 97 samples for the narrowband case). The model gives these figures in LSB, with the
largest P entry at the switch back:

=================== ====================== ============ =========== ========================
case                rule                   tap error    tap move    largest P entry
=================== ====================== ============ =========== ========================
muted_tracking      energy rule, ceiling   30 to 47     7 to 15     at most 51,214,466
muted_tracking      ceiling only           57 to 75     41 to 81    about 2^30
muted_tracking      none                   64 to 102    49 to 102   2^31 - 1 (saturated)
narrowband_tracking energy rule, ceiling   13 to 28     14 to 28    at most 1,082,050,516
narrowband_tracking none                   131,713 up   656 up      saturated, 286 to 500
                                                                    updates skipped
=================== ====================== ============ =========== ========================

The ranges run over the schedules. For the protected rule a figure is the largest over
the chains and over the stops after 2 to 4 resumed updates. For the other rules it is the
worst chain's figure that holds at every one of those stops. The muted case
therefore holds ``TOLERANCE`` 63 and ``JUMP`` 25, and the narrowband case ``TOLERANCE`` 38
and ``JUMP`` 47. The protected error varies with the schedule almost as much as it differs
from the unprotected one, so the tolerance alone cannot tell the rules apart at every
schedule. The move across the switch back can. With no protection the muted case also
ends 102 and 83 LSB away at the RTL's schedule, and P saturates, which sets ``SATURATED``.

Each folder holds ``ref.hex`` and ``rx.hex`` (one 128-bit word a line, one line a
sample), and as the case needs ``res.hex`` (expected ``fe_res_data``), ``corr.hex``
(chain-major, candidate ascending, {c_Q, c_I}), ``taps.hex`` (taps to load) and
``expect_taps.hex`` (expected taps), the last two as the estimator's register image
0x20 to 0xDF in address order. ``params.hex`` holds 20 words in this order:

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
19 JUMP          largest tap move in LSB across the switch back (tracking cases with
                 a second stimulus)
== ============= =================================================================
