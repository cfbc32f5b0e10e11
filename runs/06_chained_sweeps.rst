Chained residual sweeps
=======================

The acquisition run of pass 3 measured 2,290,740 cycles against the limit of 2,300,000,
and the worst case derived in the specification was 2,292,850. Both lay above the
plan's 2,270,000 trigger for chaining two delay groups in one residual sweep. Residual
sweeps were 120 of the worst case's sweeps, 113,160 cycles.

The plan's rule (the larger delay first, at least eight apart) cannot reach the
trigger. A chain whose first eight taps lie at delays 0 to 7 can pair none of them, and
the best pairing of the worst case still left 92 sweeps, about 2,266,670 cycles. So the
estimator walks each chain's delay groups in ascending delay, and the sweep that
finishes a group also carries the next group when that group holds one tap and a
correlator is free. The lane takes the larger delay's reference from correlation buffer
words 0 to 127 for gaps of eight or more and from a seven-word delay line for gaps of 1
to 7. Both groups go into one accumulation and one rounding, and the model follows the
same pairing, so the residual stays bit-exact.

===================================  ==================  ==================
N = 4                                 before              after
===================================  ==================  ==================
worst case, formula                   2,292,850           2,240,490
residual sweeps in the worst case     120 (113,160 cyc)   64 (60,800 cyc)
``make acquisition``                  2,290,740           2,239,349
``ACQ_CYCLES``                        2,290,645           2,239,245
lane cells, synthesized               44,342              45,071
estimator cells, synthesized          33,375              33,456
===================================  ==================  ==================

The margin to the limit is now 2.59%, above the plan's 2%. An independent review
recounted every split of k taps into delay groups at N = 2 to 6 and agreed with
``model/budget.py``. It found no design fault, and its four test gaps were closed in the
lane and estimator unit benches (doc/design_review.rst, rows R7 to R11).

With the memory straps of pass 4 over every estimator macro, the chained controller's
estimator missed setup at sign-off on two paths from a Gram read to a support-list
write::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.004387 ns (at least 0), g_gram[0].u_gram.u_macro/rd_out[3]
            to g_support[1].u_support.u_macro/wd_in[10]; 2 of 12151 endpoints miss

The straps over the 16.7 um Gram macros had taken the M5 tracks of those paths, and only
the narrow support-list macros needed them for the static drop. Kept to those, the
estimator reads +18.8 ps setup, +4.0 ps hold and 0.46% drop at sign-off.

======================  ==============  ==============
flow, after routing      pass 4          pass 5
======================  ==============  ==============
lane setup / hold        +22.2 / +7.7    +11.4 / +9.3
estimator setup / hold   +22.6 / +10.3   +17.8 / +6.5
top setup / hold         +7.1 / +9.4     +3.1 / +6.1
======================  ==============  ==============

Every level routed with zero overflow and zero router violations.
