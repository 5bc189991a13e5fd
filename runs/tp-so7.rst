.. ==========================================================================
.. runs/tp-so7.rst
.. Top with the fast-corner port repair, sign-off and project checks
.. ==========================================================================

=====================================================================
tp-so7 and ck-5: port paths repaired at the fast corner, flat passes
=====================================================================

1 Run
=====

The top was built again from its routed database with the ECO of commit
ff72827 (record tp-rt9.rst), whose comments were edited after the run: the functional pass as before, then the shift
pass at the fast corner alone with a delay cell in front of each port path
under 13 ps, then the second functional pass and the final stage. Every
stage before the ECO was the database of tp-so5, and the slice was that of
release 1.0 as judged by sl-so4. The top was signed off whole (tp-so7,
``SIGNOFF_THREADS=12``), its figures recorded by ``signoff run --record``
with ``--only`` on the checks whose figures moved, and the project's checks
ran on both final netlists (ck-5).

.. code-block:: text

   eco: 18 port hold cells, worst port hold 13.1 ps
   SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat_timing shift fast: setup 897.3 ps, hold 8.2 ps, clk_sf insertion 328.0/352.7/399.5 ps (skew 71.5 ps, 67165 pins)

The record check passed 27 of 27 items and the goals 5 of 5.

2 Cells by class
================

The top's cells at the final stage (count and area in um2). Both columns
count a cell as a hold cell when repair named it hold* or it is an HB delay
cell (commit 0143191); tp-so5's hold count was 1,625 by name alone.

============ ================= =================
Class        tp-so5            tp-so7
============ ================= =================
logic        18,588   3,856.7  18,588   3,856.7
repeaters     6,474     691.7   6,471     691.4
clock tree    1,092     137.2   1,092     137.2
hold          1,634     104.3   1,645     105.0
ties            173       7.6     173       7.6
taps          2,468      72.0   2,468      72.0
no taps      27,961   4,797.6  27,969   4,798.0
============ ================= =================

Hold cells on scan inputs: 47 in tp-so5, 46 in tp-so7.

3 Sign-off figures
==================

====================================== ================ ================
Figure                                 tp-so5 (tp-so6)  tp-so7
====================================== ================ ================
Setup, slow corner, func / sf_off      +49.1 / +49.8 ps +51.2 / +52.1 ps
Hold, fast corner, func                +9.6 ps          +11.6 ps
Hold, fast corner, sf_off              +9.3 ps          +12.2 ps
Hold, fast corner, shift               +5.2 ps          +11.6 ps
Cell area, taps left out               4,797.6 um2      4,798.0 um2
Mean clk_sf arrival, slow corner       562.8 ps         562.7 ps
Clock skew / port skew                 97.0 / 32.1 ps   97.2 / 32.0 ps
Clock power                            3.46 mW          3.46 mW
Cluster power at the workload          178.06 mW        178.06 mW
Static IR, VDD / VDD_SF / VSS          0.92 / 1.49 /    0.92 / 1.49 /
                                       1.17%            1.17%
Wire length                            886,144 um       886,262 um
====================================== ================ ================

4 Project checks, ck-5
======================

=========================== ==========================================
Check                       ck-5
=========================== ==========================================
Four-state reset            pass, 1,407 samples (slice), 14,118 (top)
Gate-level power cycle      pass, 7,310 top registers and every port
                            known, 16 of 16 lookups miss after the sweep
Scan shift                  pass, 10 chains, longest 7,504 flops
Flat timing                 pass: setup +28.5 ps (slow); hold +8.2 ps
                            (func and shift), +7.9 ps (sf_off), fast
Clock-tree slew             pass, slice 63.3 ps, top 84.8 ps, slow
                            corner, limit 90 ps
SLVT share                  slice 2.6%, top 2.5%, cluster 2.5%
Slice utilization           pass, 57.1%
Macro power                 pass, 1.392 mW against 1.377 mW (+1.1%)
Sweep-window power          pass, cluster 99.56 mW against 178.06 mW
Power intent names          pass, 170 commands (top), 12 (slice)
Top hold cells              pass, 1,645 (at most 2,500), 46 on scan
                            inputs (at most 500)
=========================== ==========================================

Flat timing's worst hold path at the fast corner now ends at
``g_ingress[1].u_ingress.skid_data[66]/D`` (+8.2 ps); the path from
``scan_in[8]`` that failed in ck-4 is no longer among the ten worst.

5 Not checked
=============

The hold cell check's bad input was run after the change of its count and
failed as it must. The other checks' bad inputs were not run on this build.
The record run with ``--only`` left out the bench, IR, DRC, mutant and
gate-level checks, which the whole run tp-so7 had passed.
