.. ==========================================================================
.. runs/sl-bt1.rst
.. Slice against the port budgets of the routed top tp-rt3
.. ==========================================================================

=========================================================
sl-bt1: slice against the port budgets of the tp-rt3 top
=========================================================

1 Run
=====

The first port budgets (500 ps in, 300 ps out) were replaced by budgets
derived from the routed top of tp-rt3 (``build/sf_top/7_final.odb`` with the
slice views of sl-rt3 and the top's written constraints) by
``flow/sf_slice/derive_budgets.tcl``, one session at the slow corner and
one at the fast corner (``make budgets-slice``). The derivation and the
budgets stand in specification section 9. The slice was then built again
from synthesis to the timing views on the outline of sl-ol1
(``make BUILD=build/slice_close slice``), and sign-off was run on it with a
copy of signoff/sf_slice.toml whose files point into build/slice_close
(``signoff run ... -j 3 --only timing,placement,routing``).
signoff/sf_slice.toml now holds the budgets by pin group, because the
credit inputs' 490 ps lie under the 500 ps that its single entry required.

2 Result
========

The verdict and the failing lines read as follows.

.. code-block:: text

   fail setup/func/SS: -0.24778 ns (at least 0), req_data[112] to g_port[1].g_queue[1].u_queue.g_entry[4].u_cg.u_icg/ENA; 3167 of 15877 endpoints miss, by 347.6 ns in all
   fail output_setup/func/SS: -0.057491 ns (at least 0), u_biq.bi_data[21]$_DFF_P_/QN to bi_data[21]; 76 of 177 endpoints miss, by 3.533 ns in all
   SIGNOFF FAIL sf_slice (not signed off): 9 passed; failed: slack; not run: lock, design, bench, ...

Placement, routing, parasitics, electrical, corners, exceptions,
constrained, clocks and sdc passed. Hold passed in every mode and corner,
by 0.3 ps at the fast corner on ``req_data[220]`` into a request queue
entry. The setup slack of each pin group is given below, on the layout of
sl-ol1 (built for the first budgets) and on this one, both read by the
flow's timing at the slow corner.

=========== ====== ========== ============ ============
Group       Dir    Budget     sl-ol1       sl-bt1
=========== ====== ========== ============ ============
request     in     860 ps     -346.3 ps    -250.4 ps
credit      in     490 ps     +131.6 ps    +122.9 ps
credit      out    790 ps     -96.8 ps     -5.7 ps
response    out    740 ps     -20.9 ps     +18.0 ps
victim      in     690 ps     -135.5 ps    -61.3 ps
victim      out    870 ps     -234.0 ps    -97.3 ps
power       in     760 ps     -42.6 ps     +17.8 ps
power       out    590 ps     -4.9 ps      +93.2 ps
status      out    750 ps     -58.0 ps     -31.5 ps
=========== ====== ========== ============ ============

3 Diagnosis
===========

The top of tp-rt3 takes up to 806 ps of the cycle on the request broadcast
and 816 ps on the victims, measured from the mean register arrival inside
the slice, and the request inputs run through the queue's write logic to
its clock gates inside the slice. Together the two levels do not fit in one
cycle. The response, power and credit groups close in the slice with these
budgets, the status outputs miss by 31.5 ps and the credit outputs by
5.7 ps. The request and victim groups wait for the top whose spine carries
the column register and the merge's input register, from which the
budgets are derived again with the same script.

4 Figures
=========

The main figures are listed below.

============================== ======================
Figure                         sl-bt1
============================== ======================
Die                            178.092 x 120.420 um
Die area (goal 21,550 um2)     21,446 um2
Utilization after routing      56.5%
Setup, slow corner, sign-off   -247.8 ps
Hold, fast corner, sign-off    +0.3 ps
Hold cells                     584, 34.7 um2
Router markers                 0
============================== ======================

The synthesized area fell by 1.3 um2 against sl-ol1, so the outline lost
one site in width. Hold repair left the input ports near the margin
because the same paths miss setup.

5 Not checked
=============

The other sign-off checks (bench, equivalence, crossings, power, IR, DRC,
LVS and the rest) were not run on this layout. The scan shift simulation
and the flat timing across the levels were not run. Budgets from a top
built with the new slice views have not been derived yet.
