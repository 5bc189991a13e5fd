.. ==========================================================================
.. runs/sl-syn1.rst
.. First synthesis of the slice RTL
.. ==========================================================================

=====================================
sl-syn1: first synthesis of the slice
=====================================

1 Run
=====

The slice RTL was synthesized with the project's synthesis script at the
slow corner, with all three threshold flavours offered, registers kept by
name and polarity, and the functional constraints. The first netlists came
from the RTL as it stood before the slice commit, and the last one from
commit ee51b8a, where WAYS is 5.

2 Cell counts
=============

The counts below are synthesis figures, without scan, repair or clock tree.
The three trial counts were taken from one RTL snapshot with only WAYS
changed in a copy of the package.

========== ============ ========= ================ ==========================
WAYS       RTL          Cells     Registers        Area with macros (um2)
========== ============ ========= ================ ==========================
3          pre-commit   17,093    6,191            7,222.7
4          pre-commit   18,409    6,516            8,810.9
5          pre-commit   20,181    6,842            10,470.8
5          ee51b8a      20,668    6,847            10,487.9
========== ============ ========= ================ ==========================

One way costs about 1,300 to 1,800 cells a slice, more than the plan's
1,000. At WAYS = 5 the netlist holds 5.4% SLVT, 9.1% LVT and 85.5% RVT
cells, well inside the SLVT limit of 35%.

3 Worst paths
=============

Synthesis met the 1.0 ns clock by its own layout estimate, with 6 ps to
spare. The latest paths by that estimate run from the S3 tag register to the
response queue entries, through the compare and the response mux:

.. code-block:: text

   Path from g_bank[0].u_bank.s3_tag[19]$_DFF_P_/QN to
        g_rsp[2].u_queue.g_entry[3].stored[6]$_DFF_P_/D: slack 6.111
   Path from u_update.s4_bypass$_SDFF_PP0_/QN to
        g_bank[1].u_bank.sram_access[1]$_SDFF_PP0_/D: slack 6.121

The earlier snapshot also showed the sweep's done flag driving 226 loads into
the macros' write data (u_sweep.done to wd_in), which buffering in placement
absorbed.

4 Not checked
=============

The synthesis run's own self-check proved every step. The RTL reference
check of this netlist was not run here; the placed netlist was proved
instead (sl-pl1).
