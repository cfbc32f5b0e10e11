Survivors in the estimator's control
====================================

The ``make signoff`` run of commit 06c7058 left four mutants in ``rtl/est/ec_est_control.sv``
that no bench run caught and no proof settled: the estimator's draws 13, 23 and 105 and the
top's draw 105. Each was first read off sign-off's own mutated netlist
(``signoff/LEVEL/mutants/mutated.v`` of that run), because two of the patches in
``tools/mutant_equiv/`` restate their change in another form. The change was then followed
to the ports. By that reading none of the four can change a port in a run that the
specification allows, so no testbench run was added or changed. Three are proved equal to the RTL by lemmas on the
control module, and 13 stays open.

What each mutant changes
------------------------

=========  =====================================================  ==============================================
mutant     sign-off's change                                      what it does
=========  =====================================================  ==============================================
est. 13    ``rx_word_valid[0]`` stuck at 1 in the selection       With ``track_chain`` 0, a regressor header from
           ``rx_word_valid[track_chain]`` of ``vec_write``        lane 0 writes its own bits into the vector slot
                                                                  ``order[n - 1]``, where n is the word count
                                                                  that lane 0's previous message left.
est. 23    the enable of the clear of ``residual_left[2]`` in     When a recompute starts, chain 2 keeps the
           the recompute branch of ``S_RESIDUAL_START`` is        references that its last group had left.
           stuck at 0
est. 105   one of the three ``scan_slot`` writes of               A core reset that arrives during a scan can
           ``S_RESIDUAL_SCAN`` is no longer held off by the       leave a slot number in ``scan_slot`` instead
           reset                                                  of 0.
top 105    the case match of ``S_RESIDUAL_SCAN`` is stuck at 1    ``scan_delay`` takes its scan update in every
           for ``scan_delay``                                     state.
=========  =====================================================  ==============================================

The netlist lines are these (estimator draw, then the top's)::

    assign _06738_ = _04698_ & ~(_06880_[23]);        // _04698_ = ~stop, enables residual_left[2'h2] <= 4'h0
    assign _06829_ = _03236_ | _06880_[105];          // _03236_ = rst_n, gates a scan_slot write in state 5'h13
    assign _06727_ = _07224_ | _06880_[13];
    assign _11279_ = _05492_ | _11328_[105];          // _05492_ = state == 5'h13, selects scan_delay's update

``residual_left_clear.patch`` had put the clear into the stopping branch for every chain, so
the 1,397 s and 3,600 s of proof in ``09_mutants_at_two_correlators.rst`` were spent on another
change. It is replaced by ``residual_left_lane2.patch``. ``scan_slot_reset.patch`` drops the
reset of ``scan_slot`` altogether, which covers the netlist's change, because the lemma below
allows any value after a reset.

Why no run can catch them
-------------------------

Mutant 23 needs chain 2 to end a recompute with references left. A chain leaves a recompute
only when its last sweep empties ``residual_left`` or when a scan finds no slot at the group's
delay, and the keys do not change while a group is open, so the second scan of a split group
always finds it.

The top's mutant 105 changes ``scan_delay`` outside a scan. Every read of it in a scan comes
after the scan's own first write, except the copy into ``residual_delay`` at the end of a
scan that found nothing, and that chain then leaves the recompute. Its stale
``residual_delay`` is not read again before the next scan writes it.

The estimator's mutant 105 changes the value of ``scan_slot`` after a reset. A slot is read
through ``result_index`` in ``S_RESIDUAL_SEND`` only after the scan has written it, with one
exception: the read made with a sweep's last word takes ``scan_slot[0]`` whatever the group,
and ``S_RESIDUAL_FINISH``, which follows, sends nothing and drops the data. In the partition
``result_index`` only addresses a read of the chain's Gram macro (``ec_estimator.sv``, the
lowest case of ``g_gram``), and ``result_value`` is taken by the control only in
``S_RESIDUAL_SEND`` at odd word counts, in ``S_TAP_WRITE`` and in the tracking states. The
module's port ``result_index`` differs, so the partition's ports bound this mutant.

Mutant 13 writes in the header cycle of a regressor only when lane 0's previous message left
a word count, which only a skipped RLS update does (the lane commits every update that is not
skipped and answers the commit with ``DONE``). The slot that it writes is either one that the
regressor's payload overwrites in the same update, or one that is not valid for the chain.
P is zero in the rows and columns of a slot that is not valid, because ``LOAD_TAPS`` writes
``INIT_P`` only on valid slots, an acquisition fills its slots in order and an RLS update
keeps such rows at zero, so the written value drops out of ``P u`` and of gamma. Only a
``TAP`` write that clears a valid slot while tracking is off, without a ``LOAD_TAPS`` after
it, leaves a nonzero row on an invalid slot. The lane then keeps its old taps, and no run or
model case covers tracking in that state.

A scratch copy of the testbench (not committed) counted the cycles in which the mutant's
condition holds, with the RTL built by ``tests/bench/run.sh`` from its own file list. None of
the eight sign-off runs reaches it, not even the saturation case of ``+test=resets``, whose
skipped updates leave the count but whose tracking stops before chain 0 gets another header::

    probe13: 0 extra writes        (latency, correlation, tracking, resets, pursuit,
                                    workload, shift, track_during_acq)

A run that reaches the write needs a second update of chain 0 after a skipped one, and by
the reading above it would still pass on the mutant.

Lemma proofs
------------

``tests/unit/est/mutant_lemma.sh`` copies the RTL, adds a lemma from
``tests/unit/est/lemmas/`` at the end of ``ec_est_control`` and proves its assertions with
SymbiYosys and property-directed reachability (``abc pdr``). A lemma keeps ghost registers
that follow the values in which the mutant may differ, and asserts that no read whose result
reaches a port or a lasting register takes such a value. The proof starts from any register
values, holds ``rst_n`` low in the first cycle and leaves every input free after that, the
reset included, so a reset in mid-traffic is covered. ``MAX_TAPS`` is held to 1 to 16, which
is all that the register block takes (it ignores other writes and resets to 16). Registers
that the lemma names under ``cut`` take any value in every cycle, which only adds behaviour.

The lemmas on the scan need the fact that no recompute scans a key in slot 15, because a
group found only in slot 15 would leave the scan without its mask. ``packed_support`` proves
it with a bound on each chain's valid slots that follows every key write. The other lemmas
then assume it, with the support lookups (``cur_valid``, ``cur_delay``, ``cur_ref``) cut, and
``residual_left_lane2`` assumes instead that a witness slot reads back with the group's delay,
which ``residual_witness`` proves on the real keys.

===========================  =========  ======================================================  =========
lemma                        mutant     claim                                                   result
===========================  =========  ======================================================  =========
``packed_support``           (all)      no key in slot 15 during a recompute's scan             PROVED
``scan_slot_reset``          est. 105   every used read of ``S_RESIDUAL_SEND`` takes a slot     PROVED
                                        written since the last reset
``scan_delay_every_state``   top 105    no read of a stale ``scan_delay``, or of the            PROVED
                                        ``residual_delay`` and partner registers that copy it
``residual_witness``         est. 23    a split group's witness key keeps the group's delay     PROVED
``residual_left_lane2``      est. 23    ``residual_left[2]`` is 0 whenever a recompute starts   PROVED
``scan_slot_last_read``      (check)    as ``scan_slot_reset``, with the last read included     FAILS
===========================  =========  ======================================================  =========

Each ran from commit 2cd87a3 with ``tests/unit/est/mutant_lemma.sh NAME``, one thread each.
``scan_slot_reset`` took 37 s, ``residual_witness`` 108 s, ``scan_delay_every_state`` 123 s
and ``residual_left_lane2`` 629 s. ``packed_support`` passed in 267 s, and in 314 s in an
earlier run whose lemma differed only in a comment. Its first run from 2cd87a3 had not
finished after 25 minutes and was stopped. The search sets an output aside after a time limit
and comes back to it, so its path and its time depend on the machine's load.

The last row is the check on a bad input: with the unused read included, the proof must fail,
and it does. It ran with ``LEMMA_ENGINE="smtbmc yices" LEMMA_DEPTH=40``, because
property-directed reachability had found no trace of this depth in 10 minutes, and with the
slot counter cut as well. It failed in 502 s at step 32, on a one-reference group of
reference 2 whose last read takes ``scan_slot[0]``, unwritten since the reset::

    summary:   failed assertion ec_est_control._witness_.check_4026 at rtl/est/ec_est_control.sv:1674.11-1674.42 step 32
    DONE (FAIL, rc=2)
    NOT PROVED: lemma scan_slot_last_read (exit 2, ...)

The first lemma runs, without cuts or with only the first of them, did not finish in 12 to 27
minutes each. The cuts of the support lookups and the split into ``packed_support`` and
``residual_witness`` brought each proof to a few minutes.

The equivalence checker on the corrected mutant 23 (``tools/mutant_equiv/prove.sh
residual_left_lane2``) found no relation between the registers, as it had on the old patch::

    [eqcheck] Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1515 s

The proof against the mutated RTL passed, so synthesis kept the change.

From lemma to mutant
--------------------

A lemma proves a property of the original module. That the property makes the mutant equal
rests on the reads that the lemma lists, which were taken from the module by hand:

- ``residual_left`` is read by ``chunk`` and ``partner_ok``, whose only users are
  ``S_RESIDUAL_MORE`` and ``S_RESIDUAL_READ``, and in ``S_RESIDUAL_SCAN`` and
  ``S_RESIDUAL_SEND``. With ``residual_left[2]`` at 0 when a recompute starts, mutant 23
  keeps the value that the clear would give, and both designs stay equal in every register.
- ``scan_delay`` is read only in ``S_RESIDUAL_SCAN``, ``residual_delay`` only in the scan,
  ``S_RESIDUAL_MORE`` and ``S_RESIDUAL_SEND``, and the partner registers only in
  ``S_RESIDUAL_MORE``, ``S_RESIDUAL_READ`` and ``S_RESIDUAL_SEND``. The top's mutant 105 is
  therefore equal at the ports of ``ec_est_control``, and so of the partition and the top.
- ``scan_slot`` is read only for ``result_index``. The estimator's mutant 105 is equal at the
  partition's ports, by the use of ``result_value`` given above, and not at the module's.

========  ==================  =========================================  ======================
mutant    bounding level      outcome                                    start state
========  ==================  =========================================  ======================
est. 13   top                 open                                       n/a
est. 23   ec_est_control      equal: lemma                               any values, one reset
est. 105  ec_estimator        equal: lemma and the read above            any values, one reset
top 105   ec_est_control      equal: lemma                               any values, one reset
========  ==================  =========================================  ======================

What is still open
------------------

- Mutant 13 is not settled, and no sign-off run even reaches its write. A proof would have to
  hold the lanes' regressor to the keys and the datapath's P to zero on invalid slots, which
  takes the top with its lanes and the Gram macros. Where the lane's regressor covers every
  valid slot and P has such zero rows, the written slot drops out. Neither is proved. The one
  case found in which it could show, tracking after a ``TAP`` write without ``LOAD_TAPS`` and
  after a skipped update, is outside what the specification and the model describe.
- The step from each lemma to the mutant rests on the list of reads above, not on a proof of
  two copies, and the estimator's 105 also on the partition's use of ``result_value``.
- No bench run changed, so the sign-off bench still takes about 43 s for its eight runs. The
  mutated models were not run again.
