.. ==========================================================================
.. runs/sizing.rst
.. First synthesis and the choice of WAYS
.. ==========================================================================

=============================
First synthesis and WAYS
=============================

The first syntheses of both levels were trial runs at the SS corner with
RVT and LVT cells, a 1,000 ps clk_sf, the slices as black boxes at the top,
and no scan. The slice was synthesized at 3, 4 and 5 ways from the same RTL
(commit ee51b8a) by changing WAYS alone. The cell counts are listed below.

====== ============ ============ =================== ===============
WAYS   Slice cells  Top cells    Cluster (8 + top)   From 208,000
====== ============ ============ =================== ===============
3      18,733       13,448       163,312             -21.5%
4      20,745       13,448       179,408             -13.7%
5      22,175       13,448       190,848             -8.2%
====== ============ ============ =================== ===============

The 4-way total is more than 2% from 208,000, so the trial syntheses at 3
and 5 ways were run, and WAYS is set to 5, whose total is the nearest. Each
slice then holds ten macros and 1,280 regions per bank (2,560 per slice),
and the cluster 80 macros. The remaining 8% is not made up by padding or by
cutting function. Scan flops, clock-tree and hold buffers are added after
this count.

One way costs about 1,700 cells a slice here, more than the plan's 1,000,
because the merge stage compares every pair of ways.
