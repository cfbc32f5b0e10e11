Stand-alone hand-off constraints
================================

The hand-off folders carried copies of the repository's functional and views SDC. These
source the sign-off helper by its absolute path, the ECO revision's file sources the
base one by a repository path, and all of them read Tcl variables that only the flow
sets, so a chip top could not read them. ``make handoff-sdc`` now writes one
stand-alone file a level, revision and mode with the timer's ``write_sdc`` on the final
database (``scripts/write_handoff_sdc.tcl``), and ``make check-handoff-sdc`` times each
folder alone in OpenSTA's ``sta`` against sign-off's timer on the same layout. The
layouts are those of release 1.0, and no layout stage ran again.

What the timer's file needed
----------------------------

The first files held every port delay with its reference pin, the clocks, uncertainty,
derates, case analysis and the ``-ignore_clock_latency`` bounds as read. Three things
were rewritten:

- the stamp and library lines, which name the build machine's files
- ``-library`` on ``set_driving_cell``, which names the slow corner's library
- the SRAM derates, written once for each loaded corner

The check then found the lane's shift file broken. Its reference pin was
``u_taps.active_re[417]$_DFF_P_/CLK``, behind the clock gate ``u_taps.u_active_gate``.
Scan shift holds the gates' test enable high, and OpenSTA passes no edge through such a
gate, so every budget counted from that pin went untimed:

.. code-block:: text

   FAIL ec_lane shift slow: group strip_inputs setup endpoints 0, reference 306
   FAIL ec_lane shift slow: group strip_inputs port live_rx_data[5] is untimed

Sign-off's timer had picked a register behind no gate, from the mean of those
registers, so the estimator's and the top's shift files were also 2.3 and 7.7 ps off.
In shift mode the writer now takes each clock's reference pin among the registers
behind no clock gate, nearest their own mean at both corners.

=============================== =============================== ===============================
run                             before                          after
=============================== =============================== ===============================
``ec_lane`` shift, both corners 924 ports untimed               within 1.67 ps
``ec_estimator`` shift, slow    2.31 ps off                     within 1.42 ps
``griffin_ec_eco`` shift, slow  7.72 ps off                     within 0.11 ps
all 24 runs of both folders     5 of 12 failed in each folder   24 passed
=============================== =============================== ===============================

Figures
-------

Worst slack of the base revision in ps, from the hand-off folder in ``sta`` against
sign-off's timer (openroad on the final DEF with the project's SDC). The ECO revision's
partitions give the same figures, and its top 84.19 and 291.57 ps of functional setup
slack at SS and FF (reference 84.80 and 290.74 ps).

======================= ================= ================= =============== ===============
level, mode             setup SS          setup FF          hold SS         hold FF
======================= ================= ================= =============== ===============
``ec_lane`` func        19.60 (19.60)     222.23 (222.27)   25.02 (25.02)   10.37 (10.37)
``ec_lane`` shift       5,671.92          5,816.64          25.02 (25.02)   10.99 (10.99)
                        (5,672.12)        (5,815.04)
``ec_estimator`` func   12.37 (12.37)     211.96 (212.61)   13.10 (12.61)   10.60 (10.43)
``ec_estimator`` shift  5,695.89          5,815.72          13.68 (13.85)   10.20 (8.82)
                        (5,697.30)        (5,815.19)
``griffin_ec`` func     145.03 (145.03)   390.21 (389.41)   24.59 (24.59)   10.05 (10.05)
``griffin_ec`` shift    458.53 (458.53)   723.85 (723.85)   28.86 (28.86)   10.05 (10.05)
======================= ================= ================= =============== ===============

The longest reset path inside the top arrives 333.9 ps after the pin at SS and 176.4 ps
at FF in both revisions and modes, with 699.9 and 842.9 ps of slack against the 1,000 ps
bound. ``make handoff-sdc`` took 7 min 11 s from an empty folder, ``make handoff
handoff-eco`` 10 s and ``make check-handoff-sdc`` 10 min 14 s for both folders, with four
sessions of four threads side by side.

The router's shell, which the flow times with, gives output slack 25 to 35 ps lower in
the partitions and up to 73 ps lower at the top than OpenSTA and sign-off. It counts an
output delay from its reference register's early clock arrival for setup and late one
for hold, with reconvergence credit, where OpenSTA takes the late and the early one. Its
figures are kept in ``build/handoff_sdc/timing/`` and printed beside each check, but the
check is held to sign-off's timer. Typical-only SRAM models make the SRAM paths
estimates, as everywhere else. The views SDC files are no longer handed over, because
the models that they wrote are.
