Griffin-EC design review
========================

The architecture was reviewed against the requirements before design work began, by
readers who had no part in writing it, and the later changes to the architecture were
reviewed in the same way. Each row gives a failing case that a review showed, its
severity, the fix now in the specification or the reason for none, and the test or run
that covers it. Testbench runs are named by their plusargs (tb/README.rst), and the
longer runs and checks by their make targets.

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The latency budget counted 6 stages and left out the strip's distribution and
       collection stages, and the summed taps were not ready when the receive word
       arrived. A sample took 10 to 12 cycles against the limit of 12.
     - high
     - Taps of delay 2 or more are read and summed one sample early, delay 1 uses a held
       register, and only delay-0 products are in the receive path. The 9 stages are
       listed, and the latency is exactly 9 cycles.
     - ``+test=latency``
   * - 2
     - The single-port Gram SRAM set the estimator's time. An RLS update took about 870
       cycles (3,470 for four chains), and bordering over 16 iterations about 24,000
       cycles with the chains in turn.
     - high
     - Each macro holds only the Hermitian upper triangle (136 words). The datapath
       later went to one multiplier with the chains in turn (second table, row R3), so
       an update now takes 719 cycles in the datapath and each chain is updated every
       3,670 to 3,835 cycles, against 4,096.
     - ``+test=tracking`` (RLS interval), ``make acquisition``
   * - 3
     - z = A^H y had no storage. The support and Gram words were full, so 4,096 flops
       were missing from the budget.
     - medium
     - z is held in words 136 to 151 of each chain's Gram macro.
     - ``make acquisition`` (every tap against the model), ``+test=pursuit``
   * - 4
     - A reset in one domain alone broke the configuration crossing. With the core in
       reset the packet port took a request, an acknowledge cut short by a core reset
       replayed the request, and a pending read never got its response.
     - high
     - Each reset is synchronized into both domains and clears both halves of the
       handshake, ``cfg_in_ready`` is low while either domain is in reset, and a request
       in flight at a core reset gets status 10 and is never replayed.
     - ``+test=resets``
   * - 5
     - Fixed-scale 8-bit rounding blinded the pursuit. Once two iterations cancelled a
       -6 dBFS echo by 40 dB, the residual rounded to 0 or 1 and the later peaks tied.
       A peak on a muted reference gave a zero Schur complement and a division by zero.
     - high
     - A per-pass block exponent scales the residual before rounding, a chain's pursuit
       ends when its peak or its Schur complement falls below a floor, and the
       reciprocal saturates.
     - ``+test=pursuit`` (cases pursuit and muted)
   * - 6
     - RLS wound up while a transmitter was muted. With lambda = 1 - 2^-9, 2,400 updates
       in 10 ms of silence grew the unexcited directions of P by 2^6.8, 100 ms
       overflowed a 32-bit entry, and the taps jumped when the transmitter resumed.
     - high
     - An update below the energy floor leaves P undivided by lambda, every entry
       saturates, and lambda and all formats are specified.
     - ``make muted-tracking`` (run ``muted_tracking``: 2,400 muted updates a chain at
       the reset lambda, largest tap error 30 LSB against 64 and largest tap move 8 LSB
       against 24 after the reference resumes)
   * - 7
     - The ECO's 509 ps output delay against the frozen clock tree. Moving 129 residual
       registers with drivers and repeaters nearly used the 330-cell allowance, and the
       skew of the port registers from the mean clock arrival was not bounded.
     - high
     - Port registers are within 30 ps of the mean arrival, the residual output
       registers stand between the two pin groups so that the ECO moves no register,
       and the strip keeps clock leaves, spare buffers and free sites. With the top's own
       4,892 cells the allowance is 146 cells, which leaves room for one buffer on
       each of the 129 residual nets and no more.
     - ``make whatif``, and the ECO revision's own sign-off, which is not built yet
   * - 8
     - Pin coordinates were off the track grid. On M5 none of the stated starts was a
       whole track, and an 80 um shift was 1,666.67 tracks.
     - medium
     - Pins are on M7 at a six-track pitch and given as track numbers, and the ECO shift
       is exactly 1,250 tracks.
     - ``make check-floorplan-griffin_ec``
   * - 9
     - Lane and estimator widths could not both meet their utilization. With lanes 61 um
       wide and the estimator the 52 um left over, a lane at 50% put the estimator at 42%.
     - medium
     - Each partition's width is derived from its own synthesized area and target
       utilization (flow/outline.py), and the outline is fixed at RTL freeze.
     - ``make check-floorplan-ec_lane`` and ``make check-floorplan-ec_estimator``
   * - 10
     - Sweeps and sub-passes assumed N = 4. At N = 2 a four-tap delay group needs two
       sweeps, and at N = 6 a sub-pass spans two delays, needs a lead word and writes
       half a correlation word.
     - low
     - Sweep counts use N, the sequencer streams one lead word, and a staging register
       holds finished candidates until a whole word can be written.
     - tests/bench/run_pass_sizes.sh (``+test=correlation`` at N = 2 and 6),
       tests/unit/lane/run.sh (a whole pass at N = 2 to 6). Open for Gram sweeps at
       N = 2 and 3, which no run covers and the estimator does not yet split.
   * - 11
     - The snapshot size was misstated. Samples -255 to 511 are 767 words, not 768.
     - low
     - The snapshot is 767 words in 768 words of macro.
     - none needed

Cases found on a second reading
-------------------------------

These cases were found after the review, by working concrete scenarios through the
architecture.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - RLS wind-up with one of four references muted. The three active references keep
       the regressor energy of the whole update above the floor, so P is divided by
       lambda every time and the muted reference's rows still wind up.
     - high
     - The energy is judged per reference. Entry (i,j) is scaled by s_i s_j with
       s = lambda^-1/2 on active references and 1 on muted ones, every entry saturates,
       and gamma <= 0 skips the update.
     - ``make muted-tracking`` (run ``muted_tracking``)
   * - 13
     - Tap write-back against the live canceller. Taps of delay 2 or more are read a
       sample ahead, so a write in mid-sample mixed old and new taps in one residual.
     - high
     - Taps go into a shadow bank, the commit takes effect at the first sample whose
       products have not started (reported in ``COMMIT_SAMPLE``), and each sample
       carries its bank select.
     - ``+test=tracking``, ``+test=latency``
   * - 14
     - A partial residual after one delay group can exceed full scale (two large taps of
       opposite sign in different groups), and saturating it corrupts the final
       residual.
     - medium
     - The residual snapshot holds r/2 at half scale with two's-complement wrap, and
       the block exponent is taken from the last sweep.
     - ``test_partial_residuals_cancel_across_groups`` in ``model/test_model.py``
       (partials wrap and end on the true residual), ``make acquisition``,
       ``+test=pursuit``
   * - 15
     - Lanes that start their capture on their own ``CAPTURE_ARM`` can start one sample
       apart from the top's snapshot, which moves every correlation of that lane by one
       delay.
     - high
     - The top marks sample 0 with ``live_mark``, which travels with the live words, so
       the snapshot and all lanes count from one flagged sample.
     - ``+test=correlation``
   * - 16
     - A floor on the scaled peak metric stops a strong residual too early and a weak
       one never, because the metric scales by 2^2s.
     - medium
     - The floor is in unscaled units, each pass's exponent is sent with ``CORR_WORD``,
       and the estimator compares m >= PEAK_FLOOR << (2s).
     - ``+test=pursuit``

Review of the later changes
---------------------------

The changes made after the plan were reviewed in the same way: the lane and estimator
sizes, the choice of N, the estimator's single multiplier, the outline, the scan chain
lengths, the capture and the chained residual sweeps. Findings that still need a design
change are marked open.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With N = 2 the shipped netlist was never tested against the acquisition bound,
       which the requirement states for four correlators, and a 16-tap acquisition
       took about 4.4 million cycles against 2.3 million.
     - high
     - N went back to the planned 4. The sizing rule later set it to 2 (the last
       table), and the bound is now measured on a copy of the RTL built with N = 4.
     - ``make acquisition``, ``python3 model/budget.py``
   * - R2
     - A narrowband reference (a tone at fs/8 on a reference with taps at two adjacent
       delays) leaves one direction inside its taps unexcited while its energy stays
       above the floor. P grows by 1/lambda along it every update, its entries
       saturate after about 3,900 updates, P becomes indefinite, and the updates are
       then skipped or the taps diverge.
     - high
     - A slot's forgetting factor is 1 while P_ii is negative or at least 2^30 (half
       of full scale), with the energy rule kept, so P_ii stays below 2^30/lambda.
       Saturation and the skip remain as guards, and ``SATURATED`` shows the first.
     - ``make narrowband-tracking`` (tests/cases/narrowband_tracking: a tone at fs/8
       on reference 0, then wideband; largest tap error 18 LSB against 40 and largest
       tap move 16 LSB against 44, no guard taken) and ``test_forgetting.py`` in
       tests/unit/est
   * - R3
     - The single multiplier raised bordering from about 10,000 to 31,756 cycles, and
       the acquisition at N = 4 measured 2,290,740 cycles, above the plan's 2,270,000
       trigger and 0.4% under the limit. Chaining two delay groups in one residual
       sweep, with its eight-apart rule, saves only 21,476 cycles in the worst order.
     - medium
     - A one-tap delay group now rides in the residual sweep of the group below it
       (rows R7 to R11). The worst case derived in the specification is 2,240,490
       cycles, 2.59% under the limit, and the acquisition run measures 2,239,349.
     - ``make acquisition``, ``python3 model/budget.py``
   * - R4
     - If a lane took its block exponent from the last sweep of the acquisition, a lane
       with fewer residual sweeps (two taps at one delay) would read an empty sweep and
       the largest shift, and the first pass after a capture would use the exponent of
       the previous acquisition.
     - medium
     - None needed in the design. The estimator flags each lane's own last sweep, and
       the capture copy sets the exponent. The specification now says that each lane
       takes the exponent from its own last write.
     - ``+test=pursuit``: chain 0 of the pursuit case has two taps at one delay. The
       first pass after a capture is covered only once the run takes the pursuit case
       after the muted case, which ends at exponent 13 and would leave the pursuit
       case with no taps.
   * - R5
     - A figure of 1,700 to 2,300 flops a chain cannot hold for the top's four chains,
       whose level holds only about 1,400 flops.
     - low
     - None needed in the design. The specification gives the chain lengths of each
       level as placed (lane 2,182, estimator 1,441, top 603 and 151).
     - ``make check-floorplan-LEVEL`` (chain clocks and ends)
   * - R6
     - At N = 2 a sub-pass yields half a correlation word, which overwrites the other
       half unless it is staged, and the staging rule named only N = 3, 5 and 6.
     - low
     - None needed in the design. The lane stages every incomplete word at every N,
       and the specification says so.
     - tests/unit/lane/run.sh (every candidate of a pass at N = 2 to 6)
   * - R7
     - The plan's chaining rule (larger delay first, at least eight apart) cannot bring
       the worst case under the trigger. A chain that finds its taps at delays 0 to 15
       in order can pair none of its first eight, which leaves 92 residual sweeps and
       about 2,266,670 cycles, and pairing in the order found left about 104 sweeps
       (2,278,000 cycles) in a search of all orders.
     - high
     - The estimator walks each chain's groups in ascending delay, and the sweep that
       finishes a group also carries the next group when that holds one tap and a
       correlator is free. Gaps of eight or more read the copy in correlation buffer
       words 0 to 127, and gaps of 1 to 7 a seven-word delay line in the lane. An
       independent recount of every split of k taps into groups at N = 2 to 6 agrees
       with ``model/budget.py`` (64 residual sweeps at N = 4).
     - ``python3 model/budget.py``, ``make acquisition``, tests/unit/lane/run.sh at
       N = 2 to 6
   * - R8
     - The lane testbench streamed all 767 positions for every chained sweep, so the
       delay line always held more history than a real sweep gives it (exactly g
       samples from position 255 - d_hi). Gap 1 at delay 255, d_lo = 0 with d_hi = 255,
       several lower taps with a chained tap and taps that force the wrap were never run.
     - medium
     - None needed in the design, which passed every such case. The testbench streams
       each sweep over its own window and runs 21 chained sweeps (gaps 1 to 9, 127, 128,
       225 and 255).
     - tests/unit/lane/run.sh at N = 2 to 6
   * - R9
     - The estimator's pairing was tested in RTL only at N = 4 with groups of at most two
       taps. A split group whose last part is chained (N = 2 and 3), a three-tap group
       with a chained tap, and a four-tap group followed by a tap that must not be
       chained existed only in the model.
     - medium
     - None needed in the design. The partition testbench takes its expected headers
       and tap words from the model's sweep plan, and chain 3 finds five taps that form
       these groups.
     - tests/unit/est/run.sh at N = 2, 3 and 4
   * - R10
     - A chained header with d_hi = d_lo reads outside the seven-word delay line, one
       with d_hi below d_lo wraps the gap, and one with four lower taps overflows the
       payload count. The estimator never sends any of them.
     - low
     - None needed in the design. The lane testbench checks every ``RESIDUAL`` header on
       the link, and its ``+bad_header`` run shows the check firing.
     - tests/unit/lane/run.sh
   * - R11
     - The specification gave no margin for the copy path at a gap of eight.
     - low
     - The specification states that the buffer alone serves gaps of six or more, so a
       gap-8 word is in the ring two positions before it is used.
     - tests/unit/lane/run.sh (gap 8)

Review of the two-correlator change
-----------------------------------

The correlator count was set to 2, the count whose synthesized lane comes nearest the
planned 24,000 cells. A reader who had no part in the change got the requirements and
the specification only, and worked N = 2 cases through them: the correlation sub-passes
and the buffer's fill order, sweep planning, Gram sweeps, the tap write-back, the RLS
interval while other chains acquire, bench run times and the acquisition formula. The
sub-pass plan (512 sub-passes of 512 words, T_pass = 262,144), the half-word staging,
G(2) = 64, the formula's 4,375,326 cycles, the commit sample and the latency held.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - One ``CHAIN_MASK`` served commands and tracking, and the estimator tracked no
       chain while a command ran. Tracking chains 0, 1 and 3 while chain 2 acquires left
       them without an update for the whole acquisition (271,912 cycles for one tap at
       N = 2, 140,848 at N = 4), against 4,096.
     - high
     - ``CONTROL[11:8]`` (``TRACK_MASK``) adds chains to tracking, and the estimator
       tracks every chain of either mask that is not in the command in progress. A
       command runs as steps, and a step starts only once every tracked chain has been
       updated since the last one, so the interval is at most t U + S (about 3,815
       cycles with three 16-tap chains). No update starts inside a bordering or an atom
       or Gram sweep. Measured: 3,312 cycles while one chain acquires, with the
       acquisition 2.2% longer.
     - ``+test=track_during_acq``, ``+test=acquire_tracking``, tests/unit/est/run.sh
   * - T2
     - ``RLS_MAX_INTERVAL`` was cleared when tracking started, and the text did not say
       whether a resume after a command counts as a start, so a pause could hide.
     - medium
     - Only a core reset or a ``CONTROL`` write that raises ``TRACK_EN`` clears it, and
       it counts across commands, so a pause shows.
     - ``+test=track_during_acq``
   * - T3
     - No build at N = 4 existed for the 2.3 million cycle bound, and the N = 2 build ran
       the acquisition case into its 2,300,000 cycle limit.
     - high
     - ``make acquisition`` builds a copy of the RTL with N = 4 and holds it to
       2,300,000 cycles, and holds the shipped N = 2 run to the formula's worst case of
       4,375,326 cycles within 1%.
     - ``make acquisition``, ``make check-scripts``
   * - T4
     - The correlation case's ``CYCLE_LIMIT`` was written for N = 4 (131,072), while
       ``PASS_CYCLES`` reads 262,144 at N = 2.
     - medium
     - The generator writes the cases for the design's N, read from model/lane.py, and a
       model test holds that N to ``ec_pkg``.
     - ``+test=correlation``, ``python3 -m pytest model``
   * - T5
     - The outline was sized for the N = 4 lane, which would leave the N = 2 lane near
       40% utilization against 50%.
     - high
     - ``make outline`` derived the outline again from the N = 2 synthesis, and it was
       frozen with the RTL. The floorplan, size and channel tables follow it.
     - ``make check-floorplan-ec_lane``, ``scripts/check_clocks.py``
   * - T6
     - The specification argued for N = 4 and gave N = 4 figures: the level table, eight
       complex multipliers, the worst-case statement of the acquisition, its parts
       table and the scan chain lengths.
     - medium
     - Each is restated for N = 2. At N = 2 groups that share a delay are the worst case
       (R = 80 residual sweeps, 14 chained), which ``model/budget.py`` already took.
     - ``python3 model/budget.py``
   * - T7
     - The ``CORRELATORS`` register was documented as reading 4.
     - low
     - It reads 2, and the testbench compares it with ``ec_pkg``.
     - ``+test=correlation``
   * - T8
     - At N = 2 no case had a lane sit out a residual sweep and keep its exponent, and
       none split a group of more than two taps at one delay.
     - medium
     - None needed in the design. The pursuit case now runs five taps: chain 1 splits a
       three-tap group at delay 100 and chains its last tap with delay 103, and lanes 1
       and 2 write nothing in the third sweep of the last recompute. A lane that changed
       its exponent there failed the run, which the old case passed. A split group whose
       last piece is never chained changes only the rounding the model predicts
       identically, and no run catches it.
     - ``+test=pursuit``
   * - T9
     - The lane unit bench's chained-sweep result was stated at N = 4 only.
     - low
     - The lane unit bench runs at the shipped N by default, and at any N from 2 to 6
       when given one, and passes at N = 2.
     - tests/unit/lane/run.sh


Findings on the signed-off design
---------------------------------

These were found by reading the landed four-correlator design and its records, and were
checked again on the two-correlator design.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The top placed 19,790 cells against 4,834 synthesized, and its front-end inputs
       carried about 350 ps (slow) of hold buffers while sign-off left them 75 to 95 ps
       of hold slack. The router's hold repair also padded ends that met the margin, at
       every stage, and its edge cures on nets over the partitions added 5,977 buffers.
     - medium
     - The flow repairs hold only where an end misses the margin and leaves the edge
       cures out (tools/layout_hooks.tcl). The top places 9,748 cells, its inputs keep
       20 to 64 ps at the fast corner, and the partitions repair hold to 16 ps.
     - ``make signoff``, runs/10_hold_padding_and_cell_growth.rst
   * - P2
     - The ECO revision's 509 ps port entry came after the locked 407 ps entry, and the
       first match binds, so a 450 ps ECO constraint file passed sign-off's sdc check.
     - medium
     - The entry is gone, and ``make check-eco`` holds the ECO constraints as flat
       timing read them to 509 ps on all 387 front-end ports.
     - ``make check-eco``, ``make check-scripts``
   * - P3
     - CI took its thread count from the machine, so placement and proof could differ
       between runs, and it took about 26 minutes against an aim of 20.
     - low
     - Every thread count in CI is fixed, and the bench runs beside the flow steps. A
       clean clone passed in 925 s.
     - ``.ci/run``
   * - P4
     - Three estimator survivors were held only by reading.
     - low
     - None in the design. The bit-26 compare is proved equal module by module. The
       clear of ``residual_left`` and the ``vec_write`` change are neither caught nor
       proved, and stay listed.
     - tools/mutant_equiv, runs/09_mutants_at_two_correlators.rst
   * - P5
     - The run that catches the shifter's clamp mutants needed four correlators.
     - medium
     - None in the design. The shift case reaches the clamp with three atoms, exact at
       both counts, and the clamp mutants fail it at N = 2.
     - ``+test=shift``


Findings for release 1.0
------------------------

These were found by reading the signed-off two-correlator design, its records and its
hand-off views against the specification's release items. The RTL and the outline are
unchanged by them; no row found a design fault.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The limits did not hold a level to its frozen outline, and the goals check did not
       apply at the partitions.
     - low
     - Each level's limits carry a goal on ``die_area_um2`` (ec_lane 17,636.0,
       ec_estimator 14,108.8, griffin_ec 122,649.3 um2), which the ECO revision takes with
       the top's limits. None misstates the outline frozen at commit 06c7058.
     - ``signoff lock``, the goals check of ``make signoff``
   * - V2
     - The top's mutant 11 takes a chained tap of lane 0's residual sweep at the lower
       group's delay. The pursuit case sends such a sweep, but the wrong residual is 43 dB
       down and moves only the block exponent during the third pass, which no run read.
     - medium
     - None in the design. The pursuit run reads every lane's block exponent once in each
       pass against ``tests/cases/pursuit/pass_exponents.hex`` and fails on the mutant.
     - ``+test=pursuit``, runs/14_lane_survivors.rst
   * - V3
     - Five survivors in the lane's modules (the lane's 100, 101 and 104, the top's 93 and
       94) change state that the estimator's message order never carries to a port. The
       reset mutants 93 and 100 are reached by the resets run, but every commit after a
       reset follows a write of the whole bank.
     - low
     - None in the design, and no test can fail on them with the estimator as it is. They
       stay listed with their reasons; no proof at the top's ports was run.
     - runs/14_lane_survivors.rst
   * - V4
     - Four survivors in the estimator's control (the estimator's 13, 23 and 105, the
       top's 105) change nothing that a run allowed by the specification can see.
     - low
     - None in the design. Lemmas on the control module, proved from any register values
       with the reset low in the first cycle and every input free, show the estimator's
       23 and 105 and the top's 105 equal at the ports that bound them. The estimator's 13
       stays open: no run reaches its write, and only a top-level proof could take in the
       message order it rests on.
     - tests/unit/est/mutant_lemma.sh, runs/15_estimator_survivors.rst
   * - V5
     - The tracking interval was measured at the top only beside a one-tap acquisition.
       The bound beside the sixteenth bordering (about 3,815 cycles) rested on the unit
       bench, and no pass or load ran beside tracking.
     - medium
     - None in the design. Three chains of 16 taps are tracked while the fourth loads 16
       taps, runs a correlation pass and acquires 16 taps: 3,064, 2,776 and 3,816 cycles,
       each held to 4,096.
     - ``make track-commands``, runs/13_tracking_intervals.rst
   * - V6
     - The sign-off bench's listed runs take 43 to 45 s of processor time, over the 40 s
       that sign-off suggests, which slows its gate-level and mutant checks.
     - low
     - Open. Eleven correlation passes of 262,144 cycles are 85% of the simulated
       cycles. Each saving found moves a check: reading the correlation buffers after the
       workload run changes the activity behind the power figure, and acquiring the shift
       case beside tracking moves two recorded acquisition figures.
     - runs/13_tracking_intervals.rst
   * - V7
     - runs/11_two_correlators.rst called the top's 260.9 mW its own cells and macros,
       where the four lanes and the estimator alone are about 235 mW.
     - low
     - The figure is the whole block: the top's own cells (26.06 mW, ECO revision 26.21)
       and its macros, which are the partitions' models and the SRAMs. The record and the
       README give both.
     - runs/11_two_correlators.rst
   * - V8
     - Nothing held the hand-off views to the layouts they came from, the hand-off
       folders lacked the views SDC, the ECO script and a manifest, and GDS differed
       between rebuilds of one layout.
     - medium
     - ``make check-views`` compares every abstract, ECO pin, timing model and GDS with
       its layout, in both revisions, and fails on each damaged case. GDS records now
       carry zero dates and repeat byte for byte. The LEF abstracts and Liberty models of
       both revisions are committed in release/, and sign-off's rebuilt entries show that
       the flow builds them.
     - ``make check-views``, ``make check-scripts``, runs/12_handoff_views.rst
   * - V9
     - The functional constraints that the hand-off folders carry source the sign-off
       command's SDC helper, so a chip top without that command cannot read them as they
       are; the views SDC, which the timing models were written from, does not.
     - low
     - Open, listed in doc/integration.rst.
     - doc/integration.rst
   * - V10
     - The timing models' reset arcs are not compared with the routed level at the top,
       whose functional constraints bound the resets by a maximum delay.
     - low
     - Open. Setup, hold and clock-to-output arcs of every other port are compared.
     - runs/12_handoff_views.rst

Findings for release 1.0.1
--------------------------

These were found by reading the hand-off as a chip top reads it, with the parent test
(``make handoff-check``) and a fresh timer session on each hand-off folder
(``make check-handoff-sdc``). None needs a change to the RTL or the layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The hand-off SDC files sourced the sign-off helper by its install path, the ECO
       file sourced the base file by a repository path, and both read variables that
       only the flow sets (V9).
     - medium
     - Each folder carries a stand-alone SDC for every level and mode, written by the
       timer's ``write_sdc`` from the final database with every reference pin written
       out. The repository's source files stay as they are.
     - ``make check-handoff-sdc``, runs/17_handoff_constraints.rst
   * - H2
     - Written as the helper picks it, the lane's shift file counted every port delay
       from a register behind a clock gate, which the test enable holds open and OpenSTA
       then times as no edge, so all 924 lane ports were untimed.
     - high
     - In shift mode the writer picks the reference pin among registers behind no clock
       gate.
     - ``make check-handoff-sdc`` (port counts and untimed ports)
   * - H3
     - The timing models carry no reset arcs, and the notes gave no bound for the chip
       top's reset paths (V10).
     - low
     - The notes list the models as carrying none and give the bound: 666 ps to both
       pins at SS, since the block's longest reset path takes 333.9 ps of its 1,000 ps.
     - doc/integration.rst, ``make handoff-sdc``
   * - H4
     - A chip top that times the block with ideal clocks misreads the models, whose
       ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs the notes did not
       mention. The front-end paths came out 52 to 84 ps optimistic, or the tree was
       counted twice (-475.0 ps of hold on ``fe_res_data``).
     - medium
     - The notes tell the chip top to time the block with propagated clocks and give the
       arcs.
     - ``make handoff-check``, runs/18_parent_test.rst
   * - H5
     - The notes' mean ``cfg_clk`` arrival (195.5 ps at SS) holds only at some transition
       at the clock pin, which the notes do not state. At zero transition the models'
       tree path is 169.42 to 178.96 ps.
     - low
     - Open. The notes say so and ask for a transition near the port driver's.
     - doc/integration.rst
   * - H6
     - The ECO revision's residual outputs carry up to 27 fF of the block's own wire. A
       capture flop 150 um from its pin gave a 494 ps transition against the model's
       320 ps limit.
     - low
     - The notes ask for capture flops close to the pins. The parent test places them
       so and counts slew violators.
     - ``make handoff-check``
   * - H7
     - Timers differ on an output delay with a reference pin. The router's shell gives
       output slack 25 to 35 ps lower in the partitions and up to 73 ps lower at the top
       than OpenSTA and sign-off.
     - low
     - Open. The notes state the difference, and the hand-off check compares with
       sign-off's timer.
     - doc/integration.rst, scripts/README.rst
   * - H8
     - The README named release 1.0 by a tag that a clone of main does not hold.
     - low
     - Each release is named by its commit in the README's release list.
     - README.md

Findings on the gated SRAM clocks
---------------------------------

Each SRAM wrapper now clocks its macro through a clock gate enabled by the macro's chip
enable, and the clock tree stage swaps that gate for ``ICGx4_ASAP7_75t_R`` beside the
macro, fed ahead of its leaf buffer. The change was read against the requirements and the
specification alone, with concrete cases worked through the wrapper cycle by cycle. A
simulation of the new wrapper beside the old one, with a macro model that reads X when
clocked without its enable and corrupts its array on an unknown control, matched it in
every cycle (22,476 checks: directed cases, 20,000 random cycles with about 20 resets,
and late enables), and a copy with the read-valid flag on the gated clock failed it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The first access after a gated stretch, back-to-back accesses, a read after a
       write and a reset in mid-command give the same macro edges, read data and
       read-valid flag as before. No enable uses the reset directly.
     - none
     - None needed.
     - the wrapper simulation above, the top-level bench
   * - G2
     - If the gate's enable misses its setup while the read-valid flag meets its own, the
       macro is not clocked and the masked read data shows the previous read's word,
       where before it showed X.
     - low
     - The gate's enable pin is timed by the clock-gating check at every corner.
     - sign-off's slack and constrained checks
   * - G3
     - In scan shift the test enable clocks every macro in every cycle, and a macro is
       written with whatever enable and write the shift gives, as before. A gate that
       lost its test enable would still pass every data check.
     - low
     - The scan shift simulation now counts the rising edges at every macro's clock pin
       and fails unless each macro is clocked on every core clock edge of the shift and
       the count of watched macros equals the netlists' (7, 6 and 37). Its bad input, a
       macro whose gate has the test enable tied low, fails it (``make check-scripts``).
       The wrapper test below checks the same at RTL.
     - ``tests/scan/run.py`` (``make scan-shift``), ``tests/unit/sram/run.sh``
   * - G4
     - The macro is clocked a gate delay after its leaf's input. The kit's tables give
       ``ICGx4`` 77.7 ps at SS and 37.5 ps at FF into a 30 fF clock pin, against a leaf
       buffer's 41 to 59 ps, so the macro can stand up to about 35 ps after the flops,
       which costs hold at its inputs and setup from its read data. The first trial,
       with the wrapper's ``ICGx1`` left driving the pin, gave the estimator -117.3 ps
       of setup after routing, and a gate fed from its own leaf gave the lane -4.5 ps
       of hold at FF.
     - medium
     - The gate is swapped to ``ICGx4``, placed beside the pin and fed ahead of its leaf
       buffer. Flow timing after routing: lane +20.8 / +10.1 and +9.1 ps, estimator
       +6.8 / +21.9 and +10.7 ps (setup at SS, hold at SS and FF).
     - ``make route-ec_lane``, ``make route-ec_estimator``, sign-off's slack check
   * - G5
     - The clock tree stage could leave a gate unswapped, shared by two macros or fed from
       no tree buffer without a word, and could leave a leaf buffer driving nothing.
     - medium
     - The stage stops on each of these, removes a leaf buffer left without loads, and
       logs every gate's move and feed and the count of gated macros (7 of 7 in a lane,
       6 of 6 in the estimator).
     - ``build/LEVEL/logs/cts.log``
   * - G6
     - Before the tree, the wrapper's ``ICGx1`` drives the macro's clock pin at about
       357 ps of slew at SS, over the library's 320 ps.
     - low
     - Only stages before the tree see it. The early sign-off run of the placed lane
       passes, since it judges no slew.
     - ``make ci`` (early runs)
   * - G7
     - The saving rests on the kit's SRAM model, which charges 1.345 pJ on every clock
       edge whatever the enable. A real macro gates internally on its chip enable, and
       the specification's figures per macro do not change with gating.
     - medium
     - Every power figure that involves an SRAM is given as an estimate.
     - runs/20_power_by_mode.rst
   * - G8
     - Equivalence sees the swapped ``ICGx4`` only in sign-off's routed netlist, since the
       flow's own proof runs before the tree. A small proof of one macro, gate and flag
       at cell level was equal with ``scan_en`` held at 0 and failed with the enable
       tied high.
     - low
     - None needed.
     - sign-off's equivalence check
   * - G9
     - The estimator's mutant draw on the new RTL keeps a survivor that inverts the clock
       of a support macro's gate. A macro clocked on the falling edge still returns its
       data before the next rising edge in a zero-delay simulation.
     - medium
     - A wrapper test (``make unit-sram``) runs the four SRAM wrappers at the sign-off
       period and fails unless every macro clock edge falls on a rising core clock edge
       and the macro is clocked exactly in the enabled cycles. It runs the same change,
       the gate clocked from the inverted core clock, on a copy of the clock gate wrapper,
       and that copy fails it, as does a copy whose test enable is tied low. From
       release 1.2 the tracking run of the system bench also reads a slot key of every
       chain in turn in each round of its commit reads. A host read that meets an update
       gets the update's word from a macro clocked on the falling edge, so the bench fails
       this change: 9 of 423 keys read wrong, on a faulty copy of the RTL and on
       sign-off's mutated estimator with mutant 10 on. It catches the change only where a
       key read meets an update, and it covers the support macros alone.
     - ``tests/unit/sram/run.sh`` (``make unit-sram``, in CI), ``tests/bench/run_faults.sh
       support_clock`` (``make bench-faults``)
   * - G10
     - The RTL and the clock tree change after release 1.0, so every level and both
       revisions must be rebuilt and signed off, and the ECO revision made again from the
       new base.
     - medium
     - The ECO script ran unchanged on the new base database (``make eco_revision``): 24
       cells added and 8 moved of 9,654 (0.3%, allowance 289). A whole ``make signoff``
       and the release run of release 1.1 signed off every level in both revisions.
     - ``make release``, ``runs/22_release_1_1.rst``

Findings on metal revision 1
----------------------------

These were found by working concrete cases through the change of release 1.2.1
(``CORE_RESETS`` held at 255, metal revision 1) and its ECO plan (``eco/metal_1``), on
the release 1.2 RTL and routed netlists. The gate patch was evaluated against the patched
RTL for all 256 counts and every state of ``core_in_reset``, ``rst_n`` and the
configuration reset, in both revisions' netlists, with no difference. Release 1.3 lays
every level out again, so metal revision 1 is not built on its layouts, and the rows
without a test stay open with it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The spares and their tie nets are dont_touch, and the database refuses to move a
       pin of a dont_touch cell or off a dont_touch net, so the ECO stage stopped at its
       first spare input.
     - medium
     - The metal ECO stage lifts dont_touch for each move and sets it again afterwards.
       The base revision's patch then moved all 33 pins.
     - ``flow/metal_eco.tcl`` log, ``runs/23_release_1_2_candidate.rst``
   * - J2
     - The router moves neighbouring wires and can leave the layer range, so "every other
       net keeps its wiring" and the mask list must be measured, not assumed.
     - medium
     - The stage holds every other net as special wiring, compares every net's shapes by
       layer and stops on a changed untouched net or a layer above M4. The one-bank
       mapping changed M1 to M4 and their vias only. The sign-off configurations must
       hold V4 to M9 by ``[frozen] layers``.
     - ``flow/metal_eco.tcl`` reports; sign-off ``frozen`` (open)
   * - J3
     - The plan had no sign-off configuration for either metal revision, and the ECO
       revision's ``[frozen]`` keeps ``logic``, which a functional patch fails.
     - medium
     - Open: each metal revision needs its own configuration with the locked limits, the
       resynthesized patched RTL as ``files.synth`` and ``[frozen]`` from its release 1.2
       database.
     - open
   * - J4
     - doc/interface.rst still gives ``CORE_RESETS`` as wrapping, and says nothing of a
       configuration reset meeting a core reset. Released together, the count reads 0 or
       1 depending on which reset ends first (1 when the configuration reset ends first,
       0 when the core reset ends first or both end at one edge), in both RTL versions.
     - medium
     - doc/interface.rst now gives both outcomes (0 or 1, order free). The held count
       is open with metal revision 1.
     - open (held count)
   * - J5
     - ``make bench-faults`` and ``make revision-swap`` are written for release 1.2 and
       do not apply to the patched copy (the metal revision fault edits a line that the
       patch changes; the swap moves bit 0 from its TIELO, which revision 1 no longer
       reads).
     - low
     - Open: the metal revision needs its own faults, for example a copy without the
       hold at 255, which the patched bench must fail.
     - open
   * - J6
     - Scan patterns of release 1.2 capture different values on revision 1 where a
       pattern loads the count at 255 during an increment or captures a ``REVISION``
       read. Chains, lengths and inversions are unchanged, and the spare flops still
       capture 0.
     - low
     - Open: the integration notes must say that patterns are generated again from the
       revision 1 netlists.
     - ``make scan-shift`` on the patched layouts (open)
   * - J7
     - The plan's timing text counted the cells wrongly. The new paths into the count's
       D inputs are 4 to 7 cells deep, and hold on them cannot bind because each
       replaces a shorter path. The tie move also makes the ``REVISION`` decode path
       into ``reg_rdata[0]`` live.
     - low
     - Open: each metal revision's sign-off must report setup at SS and hold at FF on the
       nine D inputs of the count and on ``reg_rdata[0]``.
     - open
   * - J8
     - "The banks nearest the count" did not say which banks, so the two revisions could
       take different spares.
     - low
     - The patch now takes every gate from the one bank nearest the count's nine
       registers, by Manhattan distance to their mean centre, and stops if a needed spare
       is not free. Its log names the bank.
     - ``eco/metal_1/patch.tcl`` log
   * - J9
     - The bench's README gave cycle counts of the patched resets run that no committed
       run records.
     - low
     - Open: the patched bench's run is recorded with release 1.2.1.
     - open
   * - J10
     - The count holds its power-up value until the first configuration reset, and on
       revision 1 such a value can stick at 255.
     - low
     - Open: the interface of release 1.2.1 must say that the count is defined from the
       first configuration reset.
     - ``make xcheck`` (four-state)

Findings on release 1.2 at the ports
------------------------------------

These were found by driving the release 1.2 RTL at the ports of ``griffin_ec`` and were
mended in release 1.3. Each test fails on the release 1.2 RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A chain tracked while its lane's cancel enable is 0 lost its taps: the lane gave
       the regressor its output residual, which is the receive word while the enable is
       0, so every update ran with e = y and moved the taps by thousands of LSB.
     - high
     - The canceller always subtracts the echo of the active taps and gives that error to
       the regressor, and selects the receive word for the output only after rounding.
     - bench ``tracking``
   * - K2
     - A core reset left stale delays and taps in both tap banks, so the lane's ``TAP``,
       ``TAP_I`` and ``TAP_Q`` read nonzero after every core reset.
     - medium
     - The banks' write bus reads 0 in reset. The lane's reset lasts at least two
       cycles, so the shadow bank clears in the first and the active bank in the second.
     - bench ``resets``, ``make bank-reset``
   * - K3
     - The estimator's tracking bit fell to 0 whenever the controller passed its idle
       state between updates (about 3 reads in 1,000).
     - low
     - The bit is cleared only when no chain is eligible for tracking.
     - ``make status-hold``
   * - K4
     - ``START_PASS`` cleared the pursuit-done bits of its chains.
     - low
     - Only ``START_ACQ`` clears them.
     - ``make status-hold``
   * - K5
     - Flat timing read only the top's constraints, which derated the seven 256x128
       macros by 10% and left the other 30 macros at the cells' 5%.
     - medium
     - The top's functional and shift constraints derate every ``fakeram`` cell by 10%.
     - ``make flat-timing``

Findings on release 1.3 at the ports
------------------------------------

These were found by driving the release 1.3 RTL at the ports of ``griffin_ec`` and were
mended in release 1.4. Each test fails on the release 1.3 RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - With a tone on two adjacent taps, tracking at some ``LAMBDA`` values (0xE8D8 among
       them) made P indefinite after about 1,600 updates, and the taps ran to their
       rails. An entry whose row and column both took lambda^-1/2 was scaled by the
       first-order lambda^-1, which was not the square of lambda^-1/2, so where one tap
       of a pair sat at the ceiling the pair's scale matrix had a negative determinant.
     - high
     - lambda^-1 is the square of lambda^-1/2 rounded up, so every entry's scale is the
       product of its row's and its column's factors plus a positive semidefinite excess.
       lambda^-1/2 is held at 92,681 / 2^16 below ``LAMBDA`` 0x2BEE so that its square
       fits the multiplier.
     - bench ``tone_band`` (``make tone-band``), ``tb_est_matrix``, ``make bench-faults``
   * - L2
     - ``STATUS`` bit 1 stayed 1 through a pass after ``TRACK_EN`` was cleared, and
       through a pass that took every tracked chain, because the controller cleared it
       only in its idle, step and pick states.
     - low
     - The bit falls in any state once no chain can be tracked and no update is in
       progress.
     - ``make status-hold``, ``make bench-faults``

Findings on release 1.4
-----------------------

M1 and M2 were found as one-line faults of the release 1.4 RTL that passed every test in
CI; the RTL was right, the tests were missing. M3 was the project's clock check on the
release run of 1.4. All three are closed in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ``CORE_RESETS`` reading 1 in bit 8, outside its count, passed the bench, whose
       reads of the register compared [7:0] only.
     - low
     - The resets run reads the register whole, its count modulo 256 in [7:0] and 0
       above.
     - bench ``resets``, ``make bench-faults`` (``core_resets_bits``)
   * - M2
     - The estimator's energy sum taken in the cycles between the regressor words instead
       of at each word passed every run, ``muted_tracking`` and ``narrowband_tracking``
       included: every reference but the last was then judged below ``ENERGY_FLOOR`` and
       forgot nothing, which no run could see without a change of the echo.
     - medium
     - bench ``track_change``: taps within 24 LSB of a stepped echo after 128 updates
       with every reference above the floor, and still more than 500 LSB from it 64
       updates after a step with every reference below the floor.
     - bench ``track_change``, ``make bench-faults`` (``energy_valid``)
   * - M3
     - The top's 388 port registers lay up to 36.1 ps from their mean clock arrival,
       against 30 ps: the tree builder balanced them on placement's estimate (20 ps
       apart), and the routed branch into the west of the strip was a buffer level
       deeper than the one into its middle (67 ps apart).
     - medium
     - The timing ECO measures the port registers on the extracted layout and puts
       buffers ahead of the tree buffers whose registers come early, in rounds.
     - ``scripts/check_clocks.py``, ``reports/port_balance.rpt`` of the timing ECO
