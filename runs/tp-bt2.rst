.. ==========================================================================
.. runs/tp-bt2.rst
.. Top on the column stage, source of the slice budgets
.. ==========================================================================

=====================================================
tp-bt2: top on the column stage, source of the budgets
=====================================================

1 Run
=====

The top of the column-stage RTL (292f710) was taken to its final stage with
the views of the slice of run sl-bt1, whose outline (178.1 x 120.4 um) is
that of section 7.1 of the specification, in a build folder of its own
(``make BUILD=build/top2 SLICE_VIEWS=... final-top``, four threads). Its
routed database then gave the slice budgets of section 9
(``make budgets-slice TOP_RUN=tp-bt2``). The run was repeated three times
for three faults of the flow that it showed, listed below, and the layout
scripts of 99a48df made the final one.

2 Faults found and fixed
========================

The first ECO reported 167 slew violations before repair, with slews up to
1.76 ns. Synthesis takes its tie cells from the LVT library, and the
placement's tie split named only the RVT cells, so one TIELOx1 drove 136
pins across the die (reserved response bits, constant victim fields and
the reset synchronizers' inputs):

.. code-block:: text

   _31036_/A                             320.00 1758.04 -1438.04 (VIOLATED)
   [WARNING RSZ-9918] 2 constant output(s), such as _30950_/L, hold too many pins

The split now names every flavour's tie cells, and the top has 173 ties.

The ECO's general slew repair then found 1,533 violations on extracted
wires where the timer counted 9. It sharpens the edges of nets that run
over the slices, and its 4,591 buffers took setup from +14.5 ps to
-363 ps:

.. code-block:: text

   [INFO RSZ-0034] Found 1533 slew violations.
   [INFO RSZ-9972] Found 3108 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 4591 buffers in 4511 nets.

It now runs as a trial that is taken back when it costs setup, and each net
with a pin over its slew limit gets one BUFx12f midway between its driver
and its loads instead. The route of the second run also left two markers,
an M7 short between two fabric port nets over the north row, which routing
the two nets anew with another seed cleared.

3 Results
=========

The flow's own figures of the final stage, on extracted wires, are given
below with those of tp-rt3.

============================== ============ ============
Figure                         tp-rt3       tp-bt2
============================== ============ ============
Die                            727.1 x      741.7 x
                               281.9 um     287.8 um
Spine                          42.1 um      42.7 um
Setup, slow corner             -39.0 ps     +0.3 ps
Hold, fast corner              +12.5 ps     +10.8 ps
Slew violations                0            0
Top cells after routing        43,700       34,770
Router markers                 0            0
============================== ============ ============

The cells by class at the final stage were 18,601 logic, 5,486 repeaters,
1,128 clock tree, 6,938 hold, 173 ties and 2,444 taps. The tp-rt3 figures
are sign-off's, the tp-bt2 figures the flow's, and tp-bt2 was not signed
off, since its slice views were built against the earlier budgets.

The worst arrivals at the slice pins, which set the budgets, are those of
section 9 of the specification. The request broadcast arrives 359.8 ps
after a slice's mean register arrival, against 806.3 ps on tp-rt3.
