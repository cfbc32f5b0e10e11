Metal revision 1
================

This change is written against the release 1.2 layouts of commit 8ecb522, and its scripts
run at commit 33e376b (``tools/metal_eco.mk``, which the Makefile does not include). The
layouts of releases 1.3 and 1.4 replace those of release 1.2, so the patch's gate and net names no
longer match, and neither the build nor CI runs it.

Metal revision 1 is release 1.2.1 of the top. It changes two things from release 1.2, in
the metal layers alone:

* ``CORE_RESETS`` (0x003) holds at 255 instead of wrapping at 256, so that a host that
  reads 0 knows that no core reset has ended since the last configuration reset. Only a
  configuration reset clears it, as before.
* The metal revision in ``REVISION`` [7:0] reads 1, so ``REVISION`` reads 0x0000_1201.

Nothing else changes. The partitions, the clock tree, the ports and pins, and every cell
and its place stay as they are in release 1.2, in both revisions of the top (base and
I/O ECO).

Files
-----

============== =====================================================================
file           contents
============== =====================================================================
rtl.patch      the RTL of metal revision 1, against rtl/ of release 1.2
bench.patch    the testbench of metal revision 1, against tb/ of release 1.2
============== =====================================================================

Make applies both with ``patch -p1`` to a copy of the repository in the build folder,
so that rtl/ and tb/ stay at release 1.2 and the release 1.2 layouts rebuild exactly.

The patch in gates
------------------

In the release 1.2 netlist the count is eight scan flops,
``u_regs.core_resets[i]$_DFFE_PP_``, each with only a QN output, and the flop
``u_regs.core_in_reset$_DFF_P_`` notes that the core reset was asserted in the cycle
before. The count's next state is built around a hold term,
``hold = cfg_ok & (~core_in_reset | ~rst_n)``, an AO21 that reads the QN of
``core_in_reset`` on one pin. The count steps when the hold term is low and the
configuration reset is not asserted.

The patch makes that pin read ``core_in_reset_n | all_ones`` instead, so that the count
also holds when every bit is 1. It takes eight spare cells from the banks nearest the
count:

============== ======== ============================================================
spare          cell     function
============== ======== ============================================================
nor2 (4)       NOR2x1   q0 & q1, q2 & q3, q4 & q5, q6 & q7, from the flops' QN pairs
nand2 (2)      NAND2x1  ~(q0 & q1 & q2 & q3) and ~(q4 & q5 & q6 & q7)
inv            INVx2    core_in_reset, from its QN
oai21          OAI21x1  ~((a | b) & core_in_reset) = core_in_reset_n | all_ones
============== ======== ============================================================

Each spare input is moved off its bank's tie net onto the design net that it reads, and
the AO21's pin is moved from the QN net of ``core_in_reset`` onto the OAI21's output. The
metal revision bit 0 is changed by moving every pin that reads the net of
``u_regs.g_metal[0].u_bit.u_low`` onto the net of the TIEHI beside it,
``u_regs.g_metal[0].u_bit.u_high`` (two inputs of one AO331 in release 1.2). The scan
chains, the spare flops and the unused spares are left as they are.

The ECO stage finds every object by query: the registers and ties by their names, the
pin to move as the one functional load of the QN net of ``core_in_reset`` (the scan
chain's SI pin stays), and the spares as the free cells of each kind in the banks
nearest the count. It stops if any of these is not found exactly once.

Masks
-----

The patch is routed on M1 to M4 only, and every other net keeps its wiring. Wires that
the moved pins leave are removed. The masks that differ from release 1.2 are taken from
a layer-by-layer comparison of the two GDS files of each revision
(``scripts/gds_layers.py``); only metal and via masks may differ.

Timing
------

The new logic lies between the count's flops and their D inputs, five cells deep
from a QN to the AO21. The top signed off release 1.2 with over 150 ps of setup slack at
SS, and the shortest new path to a D input passes four cells, so neither setup at SS nor
hold at FF is expected to bind. The sign-off of each metal revision gives the slack of
the patched paths.
