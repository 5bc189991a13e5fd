.. ==========================================================================
.. runs/tp-rt6.rst
.. Release 1.1 top with the delay cells kept for hold repair
.. ==========================================================================

==============================================================
tp-rt6: delay cells for hold repair alone, final layout
==============================================================

1 Run
=====

The top was built from the floorplan with the flow of commit 9f2c686: the
changes of tp-rt5, with the HB delay cells freed for hold repair alone.
The run reached the final layout and was read by the flow's own reports
and by ``flow/sf_top/cell_classes.tcl``; it was not signed off, because
two causes of excess area showed in its logs first.

2 Figures
=========

The top's cells by class and their area (um2):

============ ================= ================= ================= =================
Class        Placement         Clock tree        Route             Final
============ ================= ================= ================= =================
Logic        18,450  3,775.3   18,516  3,785.3   18,584  3,832.0   18,584  3,832.0
Repeaters    5,754   582.0     6,105   619.3     6,674   717.9     6,789   729.9
Clock tree   0       0.0       1,092   137.2     1,092   137.2     1,092   137.2
Hold         0       0.0       271     21.1      1,030   67.8      1,172   76.1
Without taps 24,377  4,364.8   26,157  4,570.5   27,553  4,762.5   27,810  4,782.8
============ ================= ================= ================= =================

The flow read setup +12.9 ps at the slow corner and hold +8.8 ps at the
fast corner on the final layout, with its own extraction.

3 Diagnosis
===========

Repeaters grew by 1,035 after placement, against 7 in release 1.0. Two
steps added them:

- After the restitch, ``repair_design -max_wire_length`` inserted 593
  buffers. Only 6 of the chains' links were longer than the repeater
  spacing; the other buffers went back onto long functional nets from
  which timing repair at placement had removed them on purpose.

  .. code-block:: text

     [INFO RSZ-0038] Inserted 593 buffers in 581 nets.

- At global route, setup repair spent 1,026 buffers (389 removed) to take
  -9.5 ps to +26.8 ps, where its sizing step alone had reached +5.6 ps:

  .. code-block:: text

        0 |       0 |       0 |        0 | ... |   -9.543 |      -13.5 |      2
       1s |       0 |    1939 |        0 | ... |    5.642 |        0.0 |      0
       2b |     389 |    3178 |     1026 | ... |   26.832 |        0.0 |      0

4 What changed next
===================

Only the long scan links get buffers after the restitch, and setup repair
at global route sizes cells without buffering, leaving what is left to the
ECO on extracted wires (commit bead8b5, run tp-rt7).
