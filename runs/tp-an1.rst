.. ==========================================================================
.. runs/tp-an1.rst
.. Hold cells, hold gap and repeaters of the release 1.0 top
.. ==========================================================================

=============================================================
tp-an1: where the release 1.0 top spends its hold cells
=============================================================

1 Run
=====

Three readings of the routed top of release 1.0 (tp-so4, commit 4ce009e),
with the scripts of commit f365bdc, decided the changes of release 1.1.
``flow/sf_top/hold_causes.tcl`` follows every hold cell through its chain
to the pins that it delays, takes each endpoint's worst hold path at the
fast corner on sign-off's parasitics of tp-so4, with only that corner
loaded, and names the cause from the two clock paths. ``hold_gap.tcl``
reads the hold slack of every endpoint within 40 ps on the flow's own
extraction and on sign-off's parasitics, and ``repeaters.py`` sorts the
repeaters by the nets that they drive.

2 Hold cells by cause
=====================

A cause is the first of these that holds: one end of the path is a slice
(the balance of the tree to the slice's insertion delay), the path starts
at a port (whose budget counts from the tree's mean arrival), the two clock
paths part above a clock gate (gated sub-tree), they part at a tree buffer
(across leaves), or both registers hang on one leaf net. The table counts
hold cells; a cell that reaches two endpoints counts twice.

============ ================= ======= =============================================
Endpoint     Cause             Cells   Example, skew between the two clock pins
============ ================= ======= =============================================
Scan input   gated sub-tree    3,993   spine_word[22] from a response buffer entry,
                                       78.5 ps, parting at clkbuf_4_0_0, 8 cells
Scan input   across leaves     106
Scan input   not traced        10      no hold path in func
Data input   port              1,226   bi_ack_id into ack_id[2], capture clock
                                       478.2 ps against the mean, 4 cells
Data input   gated sub-tree    1,150   skid_data to head_data[46] of ingress 1,
                                       65.2 ps, 5 cells
Data input   slice boundary    747     slice 5's response into its buffer entry
Data input   across leaves     28
Data input   within a leaf     3
Other pins   not traced        543     logic inputs and clock-gate enables
Slice pin    not traced        1
============ ================= ======= =============================================

The scan links are the largest cause. The chain of the top's clk_sf flops
was stitched in snake order over the first placement, so that consecutive
flops often hung on sub-trees that part near the root, behind different
clock gates. The samples show 10 to 80 ps of skew on such links, each paid
for with one to eight buffers. Functional paths behind clock gates and the
input ports come next. Both follow from the spread of the tree's arrivals
at the top's registers (407.7 to 919.4 ps at the tree stage, slow corner),
which came from a tree rooted at the west end of a 742 um spine.

3 Flow against sign-off, hold at the fast corner
================================================

.. code-block:: text

   hold_gap: 6847 endpoints, flow minus sign-off: min -4.33, median 0.60, 99th percentile 3.21, max 6.70 ps
   hold_gap: worst slack, flow 10.73 ps, sign-off 8.92 ps

The flow's extraction reads at most 6.7 ps more hold slack than sign-off.
Its repair aimed 10 ps above the constraints' 8 ps of uncertainty, which
no record derived. Release 1.1 aims 7 ps above, the largest gap found.

4 Repeaters by net
==================

================ ========= ========= ======= =========== ===============
Class            Repeaters Area, um2 Chains  Long chains Long, on M4-M7
================ ========= ========= ======= =========== ===============
Column stage     1,776     188.3     335     333         99.9%
Logic fanout     1,421     159.4     717     530         99.7%
Port nets        1,031     125.6     516     5           98.6%
Scan             1,018     100.6     520     254         99.6%
Merge            357       36.7      241     106         99.8%
Slice inputs     128       11.9      120     115         56.4%
Counters         85        8.5       37      23          99.9%
Other            97        10.5      82      22          -
Total            5,913     641.5     2,568   1,388       -
================ ========= ========= ======= =========== ===============

A chain is one driver's net and every net that its repeaters drive, and it
is long when its pins span more than 120 um. Long chains run almost wholly
on M4 and above, the layers that placement gives the long nets before
repair buffers them, so no class took buffers for want of a layer. The
slice inputs are the exception: their last stretch drops to the slice's
pins on M5, beside the interface registers. Scan chains held 1,018
repeaters, which the restitched chains of release 1.1 do not need.

5 Not checked
=============

Cells that reach logic inputs and clock-gate enables (543) were not traced
through the logic, so their cause is not named. The skews in section 2 are
late arrival at the capture clock pin less early arrival at the launch
clock pin, less the pessimism at the common point; for a slice they take
the arrival at its clock pin, without the slice's own tree.
