Griffin-EC interface
====================

You control Griffin-EC through 32-bit configuration packets, and it exchanges one word a
sample with the front end on three 128-bit buses. Everything below is seen at the ports
and registers of ``griffin_ec``. The data flow, number formats and timing budgets behind
it are in the specification (doc/spec.rst).

Ports
-----

===================== ===== ===== ========= ================================================
port                  dir   width clock     use
===================== ===== ===== ========= ================================================
clk_core              in    1               core clock, 983.04 MHz
core_rst_n            in    1     async     core reset, active low
fe_ref_data           in    128   clk_core  reference samples, reference r on [32r+31:32r]
fe_ref_valid          in    1     clk_core  fe_ref_data holds a sample
fe_rx_data            in    128   clk_core  receive samples, chain c on [32c+31:32c]
fe_rx_valid           in    1     clk_core  fe_rx_data holds a sample
fe_res_data           out   128   clk_core  residual samples, chain c on [32c+31:32c]
fe_res_valid          out   1     clk_core  fe_res_data holds a residual
cfg_clk               in    1               configuration clock, 250 MHz, asynchronous
cfg_rst_n             in    1     async     configuration reset, active low
cfg_in_data           in    32    cfg_clk   request words
cfg_in_valid          in    1     cfg_clk   cfg_in_data holds a word
cfg_in_ready          out   1     cfg_clk   the block takes the word
cfg_out_data          out   32    cfg_clk   response words
cfg_out_valid         out   1     cfg_clk   cfg_out_data holds a word
cfg_out_ready         in    1     cfg_clk   the host takes the word
scan_en               in    1               scan shift enable, 0 in functional mode
scan_in               in    24              scan chain inputs
scan_out              out   24              scan chain outputs
===================== ===== ===== ========= ================================================

Each 32-bit sample word holds I in bits [15:0] and Q in bits [31:16], both 16-bit two's
complement. Hold ``scan_en`` at 0 in functional mode.

Front-end timing
----------------

The front end sends one sample every eight cycles of ``clk_core``. A sample's reference
and receive words arrive in the same cycle, and ``fe_ref_valid`` and ``fe_rx_valid`` are
high together for that one cycle. The front end may leave out whole sample periods, but
consecutive valids must always be a whole number of sample periods (8k cycles, k at least
1) apart, and the two valids must always be equal. A delay counts samples that arrived, so
left-out periods do not count.

If the valids are high in cycle 0, ``fe_res_valid`` is high in cycle 9, for one cycle,
with that sample's residual on ``fe_res_data``. ``fe_res_data`` is not defined in other
cycles. A residual is the receive word less the echo of the active taps (see the
specification for the arithmetic), or the receive word unchanged when the lane's cancel
enable is 0 or its tap bank is empty.

After a core reset the lane reads every reference sample from before the first accepted
sample as zero, so the residuals are exact from the first sample on.

Configuration packets
---------------------

A word moves on ``cfg_in`` at a rising edge of ``cfg_clk`` at which ``cfg_in_valid`` and
``cfg_in_ready`` are both high, and likewise on ``cfg_out``. Keep ``cfg_in_valid`` and the
data stable until the word is taken. The block keeps ``cfg_out_valid`` and its data
stable until you take the word, except at a configuration reset. You may stop ``cfg_clk``
between packets, and the core keeps running.

=========== ======== ============================================================
word        bits     field
=========== ======== ============================================================
request     [31:30]  op: 01 write, 10 read, 00 and 11 are refused
request     [29:12]  0
request     [11:0]   address: [11:8] block, [7:0] register
response    [31:30]  status: 00 ok, 01 bad address or bad op, 10 aborted by a core
                     reset
response    [29:12]  0
response    [11:0]   address of the request
=========== ======== ============================================================

A write is a request header followed by one data word, and is answered by one response
header. A read is a request header alone, and is answered by a response header followed
by one data word when the status is 00, or by the header alone otherwise. A header with
op 00 or 11 is a request of one word and is answered with status 01. A request to block
6 to 15 is answered with status 01 and reaches no register.

Only one request can be outstanding. ``cfg_in_ready`` can be low in any cycle, and it is
always low from the cycle after the last word of a request is taken until the last word
of its response has been taken, and while either domain is in reset. While the core is
not in reset, every request is answered within 40 cycles of ``cfg_clk`` after its last
word, if you take the response words as they come.

=========== ========
address     block
=========== ========
0x0nn       top
0x1nn       lane 0
0x2nn       lane 1
0x3nn       lane 2
0x4nn       lane 3
0x5nn       estimator
=========== ========

Within a block, a read of an address that holds no register returns 0 and a write to it
is ignored. A write to a read-only register is ignored. Both get status 00.

Registers
---------

Bits outside a register's fields are ignored by writes and read 0. A slot keeps its reference
and delay while its valid bit is 0, and a lane entry keeps its delay.

Top
~~~

======= ============= ====== ============ =========================================================
address name          access reset        contents
======= ============= ====== ============ =========================================================
0x000   ID            RO     0x4745_4331  block identity
0x001   SCRATCH       RW     0            any value
0x002   STATUS        RO     0            bit 0 sequencer busy, bit 1 snapshot holds a capture
0x003   CORE_RESETS   RO     0            [7:0] core resets since the last configuration reset, wraps
0x004   CORRELATORS   RO     N            [3:0] ``NUM_CORRELATORS``, 2 in this design
0x005   REVISION      RO     0x0000_1500  [7:0] metal revision, [15:8] base-layer revision,
                                          [31:16] 0
======= ============= ====== ============ =========================================================

Every top register but ``CORE_RESETS`` is cleared by a core reset. ``CORE_RESETS`` is
cleared only by a configuration reset. When a core reset and a configuration reset overlap,
``CORE_RESETS`` reads 0 or 1 after both have ended (order free).

``REVISION`` tells you which release of the block you are talking to. The base-layer
revision in [15:8] names the release that last changed every layer, and reads 0x15 for
release 1.5. The metal revision in [7:0] counts the revisions of that base that change
only metal layers, and reads 0 in release 1.5, so the first metal-only revision of
release 1.5 reads 0x0000_1501. Both fields are fixed in the layout, and neither a reset
nor a write changes them. The ECO revision of the integration notes keeps the base
revision's tie cells, so it reads the same value as the base revision of its release.

Lane
~~~~

The addresses below are those of lane 0. Lane c has the same registers at (c + 1) x 0x100
plus the offset.

======== ============== ====== ===== ===================================================================
address  name           access reset contents
======== ============== ====== ===== ===================================================================
0x100    STATUS         RO     0     [3:0] last block exponent, [8:4] valid taps in the active bank,
                                     bit 9 capture armed, bit 10 busy (capture, pass or sweep)
0x101    CONTROL        RW     1     bit 0 cancel enable
0x102    SAMPLES        RO     0     live samples since the core reset, wraps at 2^32
0x103    COMMIT_SAMPLE  RO     0     first sample (``SAMPLES`` numbering) that used the bank of the
                                     last commit
0x104    CORR_INDEX     RW     0     [9:0] candidate 4d + r that ``CORR_DATA`` reads
0x105    CORR_DATA      RO     free  [15:0] c_I and [31:16] c_Q of candidate ``CORR_INDEX``, after
                                     which ``CORR_INDEX`` steps by 1 modulo 1,024
0x120 to TAP            RO     0     active bank entry k = address - 0x120 (reference k/7, entry k%7):
0x13B                                bit 31 valid, [30:23] delay, other bits 0
0x140 to TAP_I          RO     0     h_I of entry k = address - 0x140, 18 bits sign-extended
0x15B
0x160 to TAP_Q          RO     0     h_Q of entry k = address - 0x160, 18 bits sign-extended
0x17B
======== ============== ====== ===== ===================================================================

After a pass, ``CORR_DATA`` reads the pass's c16 values. No reset clears the correlation
buffer, so ``CORR_DATA`` is free until the first pass. An atom sweep or a chained residual
sweep overwrites words 0 to 127 of the buffer (delays 0 to 127) with a copy of one
reference, in an order that is free, and a regressor capture in tracking overwrites words
0 to 7, so those candidates show the last pass only until the next sweep or capture. To
read a whole pass, use ``START_PASS`` and read before you start another command or
tracking.

Estimator
~~~~~~~~~

======== ================= ====== ============ ============================================================
address  name              access reset        contents
======== ================= ====== ============ ============================================================
0x500    CONTROL           RW     0x0000_00F0  bit 0 START_ACQ, bit 2 START_PASS, bit 3 LOAD_TAPS (write 1 to
                                               start, read 0), bit 1 TRACK_EN, [7:4] CHAIN_MASK,
                                               [11:8] TRACK_MASK
0x501    STATUS            RO     0            bit 0 busy, bit 1 tracking, bit 2 ERROR, bit 3 SKIPPED,
                                               [7:4] pursuit done per chain, [27:8] valid slots of chain
                                               c at [5c+12:5c+8], bit 28 SATURATED
0x502    PEAK_FLOOR        RW     0            peak metric floor at block exponent 0
0x503    SCHUR_FLOOR       RW     0            Schur complement floor, Gram units
0x504    ENERGY_FLOOR      RW     0x0001_0000  per-reference regressor energy floor
0x505    LAMBDA            RW     0xFF80       [15:0] lambda = LAMBDA / 65536
0x506    MAX_TAPS          RW     16           [4:0] taps a chain, 1 to 16
0x507    ACQ_CYCLES        RO     0            cycles of the last acquisition
0x508    PASS_CYCLES       RO     0            cycles of the last correlation pass
0x509    INIT_P            RW     0x4000_0000  diagonal of P set by LOAD_TAPS
0x510 to RLS_UPDATES       RO     0            RLS updates of chain c = address - 0x510 that were not
                                               skipped, wraps at 2^32
0x513
0x514    RLS_MAX_INTERVAL  RO     0            largest interval between the starts of two consecutive
                                               updates of one chain since TRACK_EN was set
0x520 to TAP               RW     0            slot k of chain c, c = (address - 0x520)/16, k = (address -
0x55F                                          0x520)%16: bit 31 valid, [30:29] reference, [28:21] delay
0x560 to TAP_I             RW     0            h_I of that slot (address - 0x40), 18 bits sign-extended
0x59F
0x5A0 to TAP_Q             RW     0            h_Q of that slot (address - 0x80), 18 bits sign-extended
0x5DF
======== ================= ====== ============ ============================================================

A write to TAP_I or TAP_Q keeps bits [17:0], and a read returns them sign-extended.
``ACQ_CYCLES`` counts from the cycle in which the estimator takes ``START_ACQ`` to the
cycle in which the last ``TAP_COMMIT`` of the acquisition is acknowledged. ``PASS_CYCLES``
counts from the first to the last broadcast word of the pass, plus one.
``RLS_MAX_INTERVAL`` is cleared only by a core reset and by a ``CONTROL`` write that
changes ``TRACK_EN`` from 0 to 1. A chain's first update after that has no interval. The
count then runs across commands and mask changes, so a chain whose tracking pauses (for
example because it is in the ``CHAIN_MASK`` of a command, or left out of both masks for a
while) shows the whole pause at its next update.

Commands
~~~~~~~~

A write to ``CONTROL`` stores ``TRACK_EN``, ``CHAIN_MASK`` and ``TRACK_MASK``, clears
``ERROR``, ``SKIPPED`` and ``SATURATED``, and starts at most one command. A command works
on the chains of ``CHAIN_MASK`` in the write that starts it. With ``TRACK_EN`` set, the
estimator tracks every chain whose bit is set in ``CHAIN_MASK`` or in ``TRACK_MASK`` and
that holds at least one valid slot, except the chains of the command in progress.
``TRACK_MASK`` only adds chains, so a host that leaves it at 0 tracks the chains of
``CHAIN_MASK`` as before. To acquire chain 2 while chains 0, 1 and 3 go on tracking,
write 0x0000_0B43 (``TRACK_MASK`` 0b1011, ``CHAIN_MASK`` 0b0100, ``TRACK_EN`` and
``START_ACQ``). Chain 2 then joins the tracking when its acquisition has ended.

============= ==========================================================================
command       effect
============= ==========================================================================
START_ACQ     captures a snapshot, runs pursuit on every chain in ``CHAIN_MASK`` and then
              writes each chain's slots and taps
START_PASS    captures a snapshot and runs one correlation pass, for test, after which the
              lanes' correlation buffers and ``STATUS`` exponents hold the result and no
              tap has changed
LOAD_TAPS     sends the slots of every chain in ``CHAIN_MASK`` to its lane (each valid
              slot goes to the entry given by its rank among the valid slots of its
              reference, every other entry is written invalid), commits them, and sets
              P = ``INIT_P`` on the valid slots
TRACK_EN = 1  tracks the chains named above, also during a command of other chains, and
              each update writes the chain's new taps into TAP_I and TAP_Q
TRACK_EN = 0  stops tracking after the update in progress, its commit included
============= ==========================================================================

``STATUS`` bit 0 (busy) is set by ``START_ACQ``, ``START_PASS`` and ``LOAD_TAPS`` until
the last commit of the command is acknowledged (or the pass has ended). Tracking does not
set it and shows in bit 1 instead. Bit 1 reads 1 from the start of the first update for as
long as some chain can be tracked (``TRACK_EN`` set, the chain in ``CHAIN_MASK`` or
``TRACK_MASK``, holding a valid slot and not in the command in progress). Once no chain
can, it reads 0 from the end of the update in progress, also while a command runs. A
chain's pursuit-done bit in [7:4] is set when its pursuit ends and is cleared only by the
chain's next ``START_ACQ``, not by ``START_PASS`` or ``LOAD_TAPS``.

``ERROR`` is set, and nothing is started, by a ``CONTROL`` write with more than one of bits
0, 2 and 3 set, by any of them while busy, and by a write of ``MAX_TAPS`` whose whole word
is outside 1 to 16, which is ignored. ``LOAD_TAPS`` shows busy while it checks its slots,
17 cycles a chain. When a chain of ``CHAIN_MASK`` holds a slot set that breaks a rule (more
than seven valid slots on one reference, or two valid slots with the same reference and
delay), it then sets ``ERROR``, and nothing is loaded. ``SKIPPED`` is set when an RLS
update was skipped because gamma was zero or below, and ``SATURATED`` when an RLS update
saturated a term or an entry of P. A new tap saturates to 18 bits, which does not set
``SATURATED``. All three stay set until the next ``CONTROL`` write.

Estimator link
--------------

The estimator and each lane exchange 32-bit messages on their own link (``el_`` into
the lane, ``le_`` out of it), one word a cycle. A message is a header, with the opcode in
bits [31:28], followed by its payload words. Header bits not listed are 0.

============= ====== ============================================== ===========================
message       opcode header fields                                  payload
============= ====== ============================================== ===========================
CAPTURE_ARM   1      none                                           none
PASS          2      none                                           none
ATOM          3      [9:8] reference, [7:0] delay                   none
GRAM          4      [3:0] old atoms m (at most min(N,4))           m words, [9:8] reference
                                                                    and [7:0] delay
RESIDUAL      5      [27:26] reference and [25:18] delay of the     two words a tap, h_I then
                     chained tap, [17:14] reference mask of the     h_Q in [17:0]: the chained
                     lower group, [13] last, [12] first,            tap first, then the lower
                     [11] chained, [7:0] delay of the lower group   group's in reference order
TAP_WRITE     6      [21:14] delay, [13] valid, [12:10] entry,      h_I, then h_Q, in [17:0]
                     [9:8] reference
TAP_COMMIT    7      none                                           none
TRACK_CAPTURE 8      none                                           none
DONE          9      [3:0] block exponent                           none
CORR_WORD     10     [11:8] block exponent of the pass, [7:0] delay four {c_Q, c_I}, reference
                                                                    0 first
ATOM_RESULT   11     none                                           E, z_I, z_Q, 0
GRAM_RESULT   12     [2:0] old atoms m                              g_I and g_Q of each old
                                                                    atom in command order
REGRESSOR     13     [4:0] taps t                                   the residual e, then t
                                                                    samples u in tap order
============= ====== ============================================== ===========================

Messages 1 to 8 go from the estimator to a lane and 9 to 13 back. A ``RESIDUAL`` message
with bit 11 clear carries one group (the mask names 1 to min(N,4) references). With bit
11 set it also carries the one-tap group at the chained delay, which must be above the
lower group's delay, and the mask then names at most min(N,4) - 1 references. The lane
answers every ``RESIDUAL`` with ``DONE`` when its sweep ends.

Where requests meet
-------------------

The outcome of every meeting of two requests on one address or resource is given below.
Where the order is free, either outcome can be seen and a testbench must accept both.

Configuration against a running acquisition
  ``PEAK_FLOOR``, ``SCHUR_FLOOR`` and ``MAX_TAPS`` are sampled when the command starts,
  and ``CHAIN_MASK`` is taken from the write that starts it, so a write during an
  acquisition takes effect at the next one. ``TRACK_EN`` and ``TRACK_MASK`` act at once:
  a write during a command may add or remove tracked chains outside the command, and an
  update already started ends with its commit.
  ``LAMBDA`` and ``ENERGY_FLOOR`` are sampled at the start of each RLS update, and
  ``INIT_P`` when ``LOAD_TAPS`` starts. A write to ``TAP``, ``TAP_I`` or ``TAP_Q`` while busy
  or while ``TRACK_EN`` is set is ignored and sets ``ERROR``. A read of a chain's slots
  during its acquisition returns working contents (free), and after busy falls it returns
  the result. The lane's ``TAP`` registers hold the old taps until the write-back commits.

Tap write-back against the live canceller
  The lane takes new taps into its shadow bank and commits them at sample a+1 or a+2, or
  at sample a when the samples pause, where a is its ``SAMPLES`` count when the commit
  arrives. It reports that sample in ``COMMIT_SAMPLE``, which changes when that sample
  arrives. Residuals of samples before ``COMMIT_SAMPLE`` are computed wholly with the old
  taps and residuals from ``COMMIT_SAMPLE`` on wholly with the new ones. A read of the
  lane's ``TAP`` registers during a commit returns an entry of the old or the new bank
  (order free).

Cancel enable against live traffic
  A write of the lane's ``CONTROL`` applies from the first sample that enters the lane
  after the write's acknowledge. Which sample that is depends on the crossing, so the
  order is free within the samples in flight.

Correlation buffer read during a pass
  A ``CORR_DATA`` read during a pass returns the buffer word as it is at that moment:
  this pass's value once the word of that delay has been written, otherwise the older
  content (order free). The read goes before a pass write that meets it in the same
  cycle, and the write waits. During an atom, Gram or residual sweep and during the 8
  cycles of a regressor capture ``CORR_DATA`` reads 0, and ``CORR_INDEX`` still steps.
  To read a whole pass, wait until the estimator's busy bit is low.

New acquisition against tracking
  ``START_ACQ`` while tracking (busy low) is accepted. The update in progress ends with
  its commit, and the acquisition then starts. A ``START_ACQ`` in the write that sets
  ``TRACK_EN`` starts before any update. Tracked chains outside its ``CHAIN_MASK``
  go on being updated while it runs, each at least every 4,096 cycles (see the
  specification, "Tracking during a command"), and the acquisition takes longer by the
  updates that run between its steps. A chain in its ``CHAIN_MASK`` is not updated until
  the acquisition has ended, and then, if ``TRACK_EN`` is 1 and the chain is in either
  mask, it is tracked on its new taps. ``START_PASS`` and ``LOAD_TAPS`` while tracking are
  handled the same way, and a chain loaded by ``LOAD_TAPS`` resumes with P = ``INIT_P``.
  A command with ``CHAIN_MASK`` 0 finishes without touching any lane.

Commands while busy
  ``START_ACQ``, ``START_PASS`` or ``LOAD_TAPS`` while busy (during an acquisition, a
  pass or a load) is ignored and sets ``ERROR``. The command in progress is not
  disturbed.

Two configuration requests
  Only one request can be outstanding, because ``cfg_in_ready`` stays low until its
  response has been taken. Requests are therefore served in order, and a read after a
  write to the same register returns the written value.

Core reset in mid-transfer
  The front-end words presented while the core is in reset are dropped. ``fe_res_valid``
  falls in the cycle in which ``core_rst_n`` is asserted, so residuals in flight are
  lost. A configuration request in flight is answered with status 10 and is never
  replayed. A read pending at the reset is answered with a header alone. A write whose
  data word is taken after the core reset has ended is performed on the reset core and
  answered with status 00. An acquisition,
  pass, load or tracking in progress is abandoned. Every core
  register returns to its reset value, so the taps, floors and ``LAMBDA`` must be
  written again. Counting the first rising edge of ``clk_core`` at which ``core_rst_n`` is
  sampled high as edge 1, the first sample accepted is the one whose valids are high at
  edge 3, and its residual follows 9 cycles later. ``cfg_in_ready`` rises once the
  configuration domain sees the core out of reset, and a request taken in that first
  cycle is served normally.

Configuration reset in mid-transfer
  A request in flight gets no response, and a write in flight may or may not have taken
  effect. A response word being offered is withdrawn, because ``cfg_out_valid`` is low
  while ``cfg_rst_n`` is asserted, so you must discard a partial response. The core keeps
  running. ``cfg_in_ready`` rises after the reset ends, and a request taken in its first
  cycle is served normally.

Capture against live traffic
  Once the top has accepted the capture command, it takes the 256th reference word that
  arrives as sample 0, so the snapshot also holds the 255 samples before it. Which
  sample becomes sample 0 depends on the configuration crossing (order free). The test
  cases are periodic and sent in a loop, so their results do not depend on it. If the
  front end pauses, the capture waits for the samples, and the command takes longer.
