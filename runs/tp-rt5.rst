.. ==========================================================================
.. runs/tp-rt5.rst
.. First release 1.1 top: clock from the south edge, chains in tree order
.. ==========================================================================

=====================================================================
tp-rt5: clock from the south edge and chains in tree order, SIGNOFF FAIL
=====================================================================

1 Run
=====

The first layout of the release 1.1 changes (section 2 of tp-an1): clk_sf
at the centre of the south edge with an LVT tree, both top chains stitched
again in clock-tree order after the tree, a hold margin of 7 ps, and the HB
delay cells freed. In this run the delay cells were freed for every repair,
not for hold repair alone, as in the flow of commit 9f2c686 before its
last change. The top was built from the floorplan on unchanged slice views
and signed off whole at eight threads.

.. code-block:: text

   SIGNOFF FAIL sf_top (not signed off): 26 passed; failed: clocks, levels, goals, record

2 Figures
=========

The top's cells by class and their area (um2), release 1.0 (tp-so4)
against this run:

============ ================= ================= ================= =================
Class        Placement         Clock tree        Route             Final
============ ================= ================= ================= =================
Logic        18,404 / 19,298   18,486 / 19,385   18,529 / 19,489   18,529 / 19,496
             3,772.7 / 3,829.7 3,783.3 / 3,835.4 3,823.8 / 3,916.1 3,823.8 / 3,916.6
Repeaters    5,920 / 5,221     5,876 / 5,288     5,833 / 5,182     5,913 / 5,520
             605.0 / 533.3     591.1 / 528.1     633.1 / 571.1     641.5 / 606.2
Clock tree   0 / 0             1,141 / 1,130     1,142 / 1,130     1,142 / 1,130
             0 / 0             141.9 / 143.7     142.0 / 143.7     142.1 / 143.7
Hold         0 / 0             2,646 / 435       5,523 / 2,164     7,357 / 2,485
             0 / 0             218.4 / 30.8      451.3 / 141.7     596.8 / 160.6
Without taps 24,497 / 24,692   28,322 / 26,411   31,200 / 28,138   33,114 / 28,804
             4,385.2 / 4,370.6 4,742.2 / 4,545.6 5,057.8 / 4,780.2 5,211.7 / 4,834.7
============ ================= ================= ================= =================

Sign-off's figures:

================================ ============== ==============
Figure                           tp-so4         tp-rt5
================================ ============== ==============
Mean clk_sf arrival, slow corner 805.4 ps       550.3 ps
Clock skew (sign-off's)          118.0 ps       84.9 ps
Port skew, clk_sf                39.5 ps        53.6 ps
Clock power                      3.39 mW        3.61 mW
Top cells' power                 19.04 mW       18.61 mW
Setup, func and sf_off, slow     +7.8, +10.2 ps +1.0, +4.4 ps
Hold, fast corner                +8.9 ps        +10.7 ps
Cell area, taps left out         5,211.7 um2    4,834.7 um2
Hold cells, on scan inputs       7,357, 4,109   2,485, 60
================================ ============== ==============

3 Failures and their causes
===========================

- Cell area, 4,834.7 um2 against the goal of 4,800. Freed for every repair,
  the delay cells were taken as repeaters: 447 HB1xp67 from length repair,
  295 from rebuffering and 201 from slew repair, which the cell classes
  count as logic. From commit 9f2c686 on they are freed for hold repair
  alone.
- Port skew, 52.2 ps (func) and 53.6 ps (sf_off) against 50 ps: one input
  register of fabric port 1 (``g_ingress[1].u_ingress.head_data[43]``, 602.5
  ps against the mean of 550.3 ps) behind the gated sub-tree of its ingress
  head. At the tree stage it read +30.6 ps from the mean, and routing of
  its sub-tree added the rest.
- Levels: the slice's GDS had been written again by make (same DEF,
  another time stamp), and no run of the slice had judged that file. The
  record check then read the top's power without the slices (18.6 mW).

4 What changed next
===================

The delay cells are freed for hold repair alone from tp-rt6 on. The repair
of long nets after the restitch also buffered again long functional nets
that timing repair had left bare on purpose (497 in tp-rt6), so only the
long scan links get buffers from tp-rt7 on. The hold cells by cause on this
layout:

============ ================= =====
Endpoint     Cause             Cells
============ ================= =====
Data input   slice boundary    1,241
Data input   gated sub-tree    642
Data input   port              201
Data input   across leaves     32
Data input   within a leaf     12
Scan input   gated sub-tree    52
Scan input   across leaves     3
Scan input   not traced        5
Other pins   not traced        701
============ ================= =====

The paths from the slices into the response buffers now carry half of the
traced cells. Their setup is the top's tightest, so the tree keeps those
registers late, and the hold windows of the same paths need delay.
