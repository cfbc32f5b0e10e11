A test for the estimator's shifter clamp
========================================

The estimator's whole sign-off run of pass 5 caught 25 of 30 mutants in its general
draw, one short of the bar of 26::

    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)

Two of the five survivors, numbers 3 and 21, are the same change in
``rtl/est/ec_est_shift.sv``: the sign-bit count of ``u_matrix.u_shift_im`` compares one
bit with the inverted sign (bit 27 for mutant 3, bit 24 for mutant 21). The count only
matters in a left shift, where it decides whether the value overflows 49 bits. Worked
through, mutant 3 changes an output only when the imaginary shifter gets a left shift of
21 bits or more with a nonzero value, and mutant 21 only at 24 bits or more.

Why no run reached it
---------------------

A copy of the RTL with a print on the shifter's input (not committed) showed every shift
amount of the pursuit and tracking runs to be positive, apart from the normalization at 0
and the diagonal at -6, whose imaginary input is zero. The model then showed how far each
step can go:

======================================================  =============================
stimulus (model only)                                   most negative shift reached
======================================================  =============================
tracking, any register values                           about -15 (rank-one)
pursuit, a nearly dependent pair of atoms               -7 (column), -6 (rank-one)
pursuit, random three-atom set-ups around such a pair   -8
pursuit, the case below                                 -20 (column), -25 (rank-one)
======================================================  =============================

The pair on its own cannot go further, because the Schur complement that the fixed-point
Gram inverse resolves is a few hundred at the least. What reaches the clamp is a later atom
whose Gram vector lies along the pair's difference, so that its weights ``w = G^-1 b`` are
near full scale and the rank-one shift ``48 + s - e_t - 2 e_w - 2 e_b`` falls below -24.

The case
--------

In ``tests/cases/shift`` (``case_shift`` in ``model/make_cases.py``) every chain hears
reference 0 alone, at delay 0. After the first tap a chain's residual is exactly zero, so
every candidate ties at metric 0 and the pursuit takes candidates 1, 2 and 3 in turn.
Reference 1 is j/(1+j) times reference 0 plus a small difference kept out of reference 0's
frequency bins, and reference 3 is 59 times that difference plus a tone at the quarter
sample rate, where references 0 to 2 are exactly zero. The tone's amplitude sets reference
3's Schur complement to 2, and its bordering shifts the imaginary rank-one terms left by
25 bits. The run ``+test=shift`` compares every chain's four taps with the model.

========================================  ===============  ===============
figure                                    before           after
========================================  ===============  ===============
bench runs                                6                7
``+test=shift`` on the RTL                n/a              BENCH PASS, 0 LSB, 5.4 s
mutants 3 and 21 (applied by hand)        pass every run   fail ``shift`` (17 failures each)
estimator general draw                    25 of 30         27 of 30 (mutants-only run)
estimator control draw                    18 of 20         18 of 20
lane draws                                29 and 17        29 and 17
========================================  ===============  ===============

The three survivors left in the estimator's draw (13, 22 and 23) are held by reading to
change nothing that any input reaches: a compare whose bit 26 cannot flip it, a clear of a
register that is already zero, and a rewrite of the same word. No proof of this was run.

What the test does not cover
----------------------------

The run takes four correlation passes, so it is as long as ``+test=pursuit`` and adds
about 46% to the bench's cycles. It depends on four correlators: with two, a split
residual sweep leaves the residual at 1 LSB and the picks change. All four chains see the
same bordering, so one imaginary term decides the catch on every chain.
