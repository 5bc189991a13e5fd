.. ==========================================================================
.. runs/sl-rt1.rst
.. First routed slice and its timing sign-off
.. ==========================================================================

==========================================
sl-rt1: first routed slice, timing checks
==========================================

1 Run
=====

The placement of sl-pl1 was taken through the clock tree, hold repair,
global and detailed routing, fill, the GDS merge and the abstract views.
Sign-off was then run on the final layout with its timing and electrical
groups only (``--only slack,electrical,clocks``).

2 Results
=========

The stage figures are listed below. Slack is clk_sf setup at the slow
corner and hold at the fast corner.

============== ============ ========== ========== =========================
Stage          Setup (ps)   Hold (ps)  Cells      Note
============== ============ ========== ========== =========================
Placement      +52.1        -5.5       23,399     Before hold repair
Clock tree     +36.4        +10.0      28,448     Skew 35.9 ps
Global route   +23.2        +10.0      29,884     Overflow not printed
Detailed route \-           \-         29,884     0 violations
============== ============ ========== ========== =========================

Sign-off's own extraction and timing passed every slack item (54 of 54:
setup and hold in func, sf_off and shift at the slow and fast corners).

3 Faults found
==============

Sign-off's electrical check failed on port buffers:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 274 s
         fail port_buffers: 17 ports meet logic with no buffer or pad between:
         bi_ack_entry[0], bi_ack_entry[1], bi_ack_entry[2], bi_ack_entry[3], bi_take and 12 more

The flow put no buffer on the ports, and repair had buffered only the ports
with high fan-out. Placement now runs buffer_ports on all inputs and outputs
before repair, which inserted 325 input and 177 output buffers on the next
placement, whose worst setup slack rose to +77.6 ps.

The tree builder reported 144.7 ps as the largest clock slew at a register
at the slow corner, against the 60 ps that the tree is to be built to. The
leaf clusters were cut to 12 sinks within 25 um and a slew repair of the tree
was added after it, but the figure after that repair was not measured in
this run.

4 Not checked
=============

The clocks group had not finished when this record was written. DRC, LVS,
antennas, the grid, power and IR were not run.
