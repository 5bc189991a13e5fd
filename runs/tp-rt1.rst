.. ==========================================================================
.. runs/tp-rt1.rst
.. First routes of the top and access to the slice's port pins
.. ==========================================================================

==========================================
tp-rt1: routing to the slice's port pins
==========================================

1 Run
=====

The top was synthesised again at commit 7f9945b, where ``ahb_hrdata`` and
``ahb_hreadyout`` come from hclk registers, with the constraints described
in run tp-rt2. It was placed, given its clock trees and routed on the
slice's abstract with a typical view (174.528 x 117.720 um). Placement met
clk_sf with 85.9 ps in hand, against the target of -50 ps.

2 Diagnosis
===========

The first detailed route ended with 14,426 violations after four rounds,
and the router gave no further progress. Almost all lay on the port edge of
a slice, as the excerpt below shows.

.. code-block:: text

   violation type: Short
       srcs: net:net363 inst:u_slice_3
       bbox = (551.0880, 162.0000) - (551.1120, 162.0910) on Layer M5
   violation type: Short
       srcs: net:net363 inst:u_slice_3
       bbox = (551.0770, 162.0480) - (551.1470, 162.0800) on Layer M6

The slice's abstract covers each of M1 to M6 with one obstruction from
0.096 um below its edge to its top, so its port pins (M5, 0.024 x 0.084 um)
lie wholly under the M5 obstruction and below the M6 one. No wire or via can
reach a pin without touching either. The slice's own layout has M6 wires
along its edge (64 to 96 nm above it), so a via onto a pin would short in
the real layout too, while no M5 of another net lies on the pin row within
0.2 um of the edge.

3 Fix
=====

The top reads a copy of the slice's LEF (``flow/sf_top/slice_lef.py``) in
which the M5 obstruction is opened over every port pin up to 0.2 um into
the slice, and M6 stays covered. A first copy opened 0.024 um beside each
pin and left 4,356 violations, because the router takes an obstruction for
wide metal, which keeps 0.072 um from other wires. With that spacing the
windows of neighbouring pins merge, and every pin is reached in line on M5
from the spine. Sign-off judges the same copy of the LEF.

4 Result
========

The route with the pin row opened closed with no violation, and the global
route left 201 gcell edges over the capacity that the layer adjustments
allow, by 207 tracks, and none over the layers' real capacity. The runs
compare as follows, with timing read on the global route's estimates.

============================== =============== ===============
Figure                         First route     Pins opened
============================== =============== ===============
Router violations              14,426          0
Setup WNS, clk_sf, slow        -51.1 ps        -212.7 ps
Hold WNS, fast                 +10.4 ps        +5.6 ps
Cells                          29,012          28,136
============================== =============== ===============

The setup figure of the second route rests on estimates made before
detailed routing. The same layout read +53.0 ps on extracted wires at the
start of the ECO stage (run tp-rt2).

5 Open
======

The obstruction belongs in the slice's abstract: written without
``-bloat_occupied_layers``, or with the pin row left open, it would need no
copy at the top.
