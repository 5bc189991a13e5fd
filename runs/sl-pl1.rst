.. ==========================================================================
.. runs/sl-pl1.rst
.. First placement of the slice
.. ==========================================================================

====================================
sl-pl1: first placement of the slice
====================================

1 Run
=====

The netlist of sl-syn1 at WAYS = 5 (commit ee51b8a) was taken through
the floorplan, the grid, the scan swap, placement, scan stitching and timing
repair at the slow corner with 5% derates and the 30 ps setup uncertainty.

2 Outline
=========

The outline follows from the synthesized cell area. Cells are taken as 1.15
times their synthesized area to allow for scan flops, hold buffers and the
tree, and the macros count in the utilization.

============================== ==========================================
Figure                         Value
============================== ==========================================
Synthesized cell area          3,608 um2
Macros (10 x 702.2 um2)        7,022 um2
Core at 56%                    (1.15 x 3,608 + 7,022) / 0.56 = 19,950 um2
Core                           172.64 x 115.56 um (1.49:1)
Die, with 1.08 um margins      174.80 x 117.72 um
============================== ==========================================

With five ways a bank holds five macros, which stand in three columns (two,
two and one) at its end of the slice. The single macro of each bank stands
next to the centre against the north edge, so cells fill the space below it.

3 Results
=========

The placed figures are listed below. Slack is clk_sf setup at the slow
corner and hold at the fast corner, on placement estimates with ideal
clocks, before hold repair.

============================== ==========================================
Figure                         Value
============================== ==========================================
Placed instances               23,399 (taps, end caps and buffers included)
Cell area                      4,308 um2
Utilization                    56.8%
Worst setup slack              +52.1 ps (WNS 0, TNS 0)
Worst hold slack               -5.5 ps
Scan chain                     6,847 flops, one chain
============================== ==========================================

The worst endpoints are the S5 write register's forwarding paths and the
response queue entries:

.. code-block:: text

   u_update.s5_word[218]$_DFF_P_/D                  936.91  884.78   52.12 (MET)
   u_update.s5_word[220]$_DFF_P_/D                  937.04  882.89   54.15 (MET)
   u_update.s5_word[148]$_DFF_P_/D                  932.33  877.88   54.45 (MET)
   g_rsp[0].u_queue.g_entry[2].stored[6]$_DFF_P_/D  927.74  871.70   56.05 (MET)

The worst path starts at u_update.s5_word[311], whose output drives ten
loads, and passes 16 cells and one repair buffer of 34 loads. No change of
the flow was needed for it.

4 Checks
========

The floorplan check passed every item on this placement. To see that it
fails, one of bank 0's macros was turned from MY to R0 in a copy of the DEF,
and the check failed on macro_orientation:

.. code-block:: text

   FAIL  macro_orientation      pin edges facing away from the centre: 1 {g_bank\[0\].u_bank.g_way\[0\].u_sram.u_macro}
   check: 1 failed

The placed netlist was proved equal to the RTL with scan_en held at 0 and
scan_out removed from both sides (EQUIVALENT, exit 0).

5 Not checked
=============

The figures rest on the macro's typical-only Liberty view and are estimates
where a path starts or ends at a macro.
