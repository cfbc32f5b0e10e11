These patches make release 1.2.1 (``CORE_RESETS`` held at 255, metal revision 1) from the frozen release 1.2 RTL (rtl.patch) and testbench (bench.patch), and make applies both with ``patch -p1`` to a copy of the repository in its build folder, so that rtl/ and tb/ stay as they are.
