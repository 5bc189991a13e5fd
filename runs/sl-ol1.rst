.. ==========================================================================
.. runs/sl-ol1.rst
.. Slice outline from the measured growth, pin file, ECO timing
.. ==========================================================================

===========================================================
sl-ol1: slice outline from the measured growth, first layout
===========================================================

1 Run
=====

The slice was synthesized from the current RTL, whose request queues hold
five entries, and taken through every stage to fill, the GDS merge and the
three timing views (``make BUILD=build/slice_close slice``, three threads at
most). It carries the chain order and the freed delay cells of sl-ho1, the
outline below, the pin file and the ECO on extracted wires. The port
budgets were still the first ones (500 ps in, 300 ps out).

2 Outline
=========

The outline follows the cell area after routing, which sl-ho2 measured at
1.27 times the synthesized area. sl-ho2 had the same cells on an outline at
56%, which gave a die of 21,692 um2, over the goal of 21,550 um2. At 1.5:1
that goal holds a core of about 20,900 um2, so the outline is now planned
at 57% (``planned_utilization``), one point above the target and within the
two points allowed. The outlines are compared below.

=========================== ===================== ===================== =====================
Figure                      sl-rt3                sl-ho2                sl-ol1
=========================== ===================== ===================== =====================
Synthesized cells           3,590 um2             3,809 um2             3,809 um2
Growth planned              1.15 at 56%           1.25 at 56%           1.27 at 57%
Core                        172.314 x 115.560 um  177.17 x 118.80 um    175.986 x 118.260 um
Die                         174.474 x 117.720 um  179.33 x 120.96 um    178.146 x 120.420 um
Die area (goal 21,550 um2)  20,539 um2            21,692 um2            21,452 um2
Cells after routing         4,731 um2 (1.318)     4,832 um2 (1.269)     4,875 um2 (1.280)
Utilization after routing   59.0%                 56.3%                 57.2%
Setup, slow corner (flow)   -2.3 ps               +29.2 ps              +17.9 ps
Hold, fast corner (flow)    +9.0 ps               +14.1 ps              +16.3 ps
Router markers              0                     0                     0
=========================== ===================== ===================== =====================

The macros stay as in specification section 7.1, against the north edge,
and move with the core's corners.

3 Pin order
===========

The port order is kept in ``flow/sf_slice/pins.txt``, written once by
``flow/sf_slice/write_pins.tcl`` from the placed pins of sl-rt3. It gives
each port's interface, edge, layer, rank along the edge and offset from the
clock pin, which stands on the middle M5 track. The floorplan places every
port from the file, so on the outline of sl-rt3 the pins land where they
were. On the wider outline each pin keeps its offset from the clock pin.
The floorplan check now holds every placed pin to the file and fails on the
bad input ``tests/cases/floorplan/move_slice_pin.py``, which moves ``req_valid[0]``
to the north edge (``make check-slice-negative``).

4 ECO on extracted wires
========================

The ECO extracted the routed wires without ``-for_timing``, which only
prepares them for ``write_spef``, so its repair in sl-rt3 timed the layout
without wires. The ECO now extracts with ``-for_timing``. Its report lines
of both runs follow.

.. code-block:: text

   sl-rt3  eco: before  fast  setup    277.9 ps  hold    -25.7 ps
   sl-rt3  eco: after   fast  setup    230.0 ps  hold     10.1 ps
   sl-ol1  eco: before  fast  setup    241.1 ps  hold      9.2 ps
   sl-ol1  eco: after   fast  setup    241.1 ps  hold     16.3 ps

The final stage of sl-ol1 reads the same extraction through its SPEF and
reports +16.3 ps of hold, equal to the ECO's own figure. The repairs of
placement, the tree and global routing run before any detailed wire exists
and time estimated wires. The ECO covers slew, capacitance, fanout and hold
on extracted wires at the fast corner, and setup at the slow corner on
extracted wires is judged by the final report and by sign-off, not
repaired.

5 Timing views
==============

The Makefile writes each view in its own session for one corner. The
clock-to-output of ``rsp_valid[0]`` at the smallest load reads 394.1 ps in
the slow view, 270.8 ps in the typical view and 201.1 ps in the fast view,
and the clock tree delay inside the slice 288.7, 200.7 and 151.2 ps, so the
fast view carries the fast corner's own figures.

6 Not checked
=============

Sign-off was not run on this layout, since the port budgets were replaced
right after it (sl-bt1). Hold at the input ports still takes most of the
hold cells (sl-ho1, section 4).
