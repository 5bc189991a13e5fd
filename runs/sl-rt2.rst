.. ==========================================================================
.. runs/sl-rt2.rst
.. Slice rebuilt at 87dd558, ECO round and sign-off
.. ==========================================================================

==================================================
sl-rt2: slice rebuilt at 87dd558, ECO and sign-off
==================================================

1 Run
=====

The slice was taken from the netlist of sl-syn2 through the floorplan of
sl-ck2, placement, the clock tree, routing, a new ECO round on extracted
wires, fill, the GDS merge and the abstract views. Sign-off was then run
whole (``signoff run signoff/sf_slice.toml -j 4``). Three faults were found
and mended on the way, each described below.

2 Stage figures
===============

The figures of the final build are listed below. Setup is clk_sf at the slow
corner and hold is at the fast corner, as the flow reads them. Placement and
the clock tree use estimated wires, and the later stages use extracted ones.

============== ============ ========== ========== ============================
Stage          Setup (ps)   Hold (ps)  Cells      Note
============== ============ ========== ========== ============================
Placement      +49.2        -5.6       23,381     Before hold repair
Clock tree     +26.7        +10.0      27,845     Skew 29.5 ps, slew 46.0 ps
Routing        +79.9        -20.1      28,749     Extracted, 0 router markers
ECO            \-           +10.1      28,811     62 hold buffers, 196 nets
Final          +39.0        +9.5       28,811     After fill
============== ============ ========== ========== ============================

3 Faults found
==============

**Hold after extraction.** The routing stage repairs hold on global-route
estimates, and extraction then read up to 20 ps of hold misses at the fast
corner. A new ECO stage (``eco.tcl``) between routing and fill extracts the
wires, repairs limits and hold, routes only the nets whose pins were added,
moved or resized, and extracts again. Cells that the repair left alone are
locked during legalisation.

A first version also ran setup repair with a zero margin. On a met clock
that repair gave the slack away for area: it resized 4,274 cells, reopened
6,946 nets and cut setup from +79.9 ps to +11.7 ps. Setup repair was taken
out of the round, which then reopened 110 nets.

**Hold at the reset port.** Sign-off read 1.7 ps of hold at the fast corner
in every mode, on one path:

.. code-block:: text

   0.001682 rst_n$_DFF_P_/D slice_rst_n

The flow had read +8.4 ps. Its port budgets count from the register nearest
the mean clock arrival, and with both corners in one session that register
is a compromise between the two corners, while sign-off takes each corner
alone. The reference register sign-off chose at the fast corner was clocked
24 ps before rst_n. The ECO round now times the fast corner alone, as
sign-off does. It found 29 hold misses, which 62 buffers mended.

**GDS scaled by a quarter.** LVS failed on every cell and wire:

.. code-block:: text

   fail gds/wires: 2014598 wires, vias or pins of the database are missing from the GDS
   fail gds/cells: 128128 cells differ between the GDS and the database

The merge script read the DEF at 0.001 um a unit and the cells' GDS at
0.00025 um. Reading the cells reset the layout's unit without scaling the
DEF's shapes, so the die came out as 44.2 x 29.4 um. The DEF is now read
in the cells' unit, and the die measures 174.5 x 117.7 um.

4 Sign-off
==========

The whole run ended ``SIGNOFF OPEN``: 20 checks passed, and the seven that
failed all need the testbench, which the slice takes from the top's
(signoff/pending). Seven had nothing to judge (frozen, antenna, rebuilt,
levels, goals, faults and record). The run was made with ``--record``, which
wrote the slice's rows of runs/signoff.csv.
The main figures are listed below.

============================== ==========================================
Figure                         Value
============================== ==========================================
Setup slack, slow corner       +47.9 ps (func), +62.7 ps (sf_off)
Hold slack, fast corner        +9.0 ps (func and shift), +10.0 ps (sf_off)
Hold slack, typical corner     +18.4 ps
Clock latency                  265.7 ps
Clock skew                     31.5 ps
Port skew                      16.1 ps
Clock slew (typical)           28.8 ps, against 60 ps
Router markers                 0
DRC beyond stock markers       0 (22,009 stock markers not judged)
LVS                            7 of 7 items
Placed cells                   27,305 (20,376 synthesized)
Utilization                    59.3% of a 19,919 um2 core
Wire length                    252,343 um
============================== ==========================================

The worst hold paths at the fast corner are now scan shift paths between
neighbouring request queue entries, at the flow's 10 ps margin less 1 ps.
That leaves 3 to 5 ps beyond the 4 to 6 ps that flat timing in the top is
expected to cost.

5 Not checked
=============

Power and IR drop were not measured, because the workload run of the top's
testbench does not build yet. Slack on paths through the macros rests on the
macro's typical-only Liberty view and is an estimate. The GDS of sl-rt1 had
the same quarter scale, so its merge was never valid.
