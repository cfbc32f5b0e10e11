Estimator area round
====================

The first estimator synthesized to 45,422 cells and 8,546 registers against a locked
limit of 38,000 cells. Most of it was two complex multipliers with 32-bit matrix words
(about 6,200 cells each), a 16-entry complex accumulator file (1,280 registers) and
copies of the lane results held by the controller.

The accumulators now live in spare words of the Gram macros. That needs every
matrix-vector sum to fit 32 bits, so each product drops 22 low bits instead of 16
(MATVEC_DROP in model/estimator_math.py, which asserts the bound); the cases were
regenerated and the acquisition taps moved by at most 1 LSB. The datapath keeps one
complex multiplier: an entry above the diagonal passes it once for its row and once for
its column. The peak search's word buffer also holds the atom and Gram results.

=========================  ============  ============
synthesis, 1017.25 ps       before        after
=========================  ============  ============
cells                       45,422        33,365
registers                   8,546         5,764
area (um2)                  9,301.6       7,463.5
estimated slack (ps)        0             +4
16-atom bordering, chain    about 6,500   7,939
16-slot RLS update          620           719
=========================  ============  ============

The cost is time. The full 16-tap acquisition at N = 4 (tests/bench/run_acquisition.sh)
measured 2,290,740 cycles against the limit of 2,300,000, above the plan's trigger of
2,270,000 for chaining two delay groups in one residual sweep, which is not built. The
RLS interval in the tracking run measured 3,890 to 4,059 cycles against 4,096. Both
stay open in signoff/pending with their margins.

Bordering and update times are from the unit bench tests/unit/est (tb_est_matrix).
