.. ==========================================================================
.. runs/tp-so3.rst
.. Release sign-off of the top, SIGNOFF PASS
.. ==========================================================================

=============================================
tp-so3: release sign-off of the top, PASS
=============================================

1 Run
=====

The layout of tp-so2 (62cae74) was signed off whole again in the same
clean clone, with the IR feed points regenerated for its die by ``make
sources-top`` (the file of 934e490) and the figures recorded (``make
signoff-top SIGNOFF_FLAGS=--record``, eight threads). Nothing else changed,
so every figure except the IR drops equals tp-so2's (runs/tp-so2.rst). The
verdict line reads:

.. code-block:: text

   SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2 IR
====

The IR check passed on every rail, as it had alone in tp-ir2:

.. code-block:: text

   PASS  ir           3 of 3 items passed, 877 s
   drop/VDD     1.021 %, 7.15 mV at load_slew2789 (182.007, 152.55)
   drop/VDD_SF  1.4884 %, 10.4 mV at u_slice_7 (650.268, 61.716)
   drop/VSS     1.1683 %, 8.18 mV at u_slice_5 (277.452, 62.1)

The hand-off's IR summary, built from this run and sl-so2, sums the levels
at 1.25 times the workload to 1.28% on VDD, 2.07% on VDD_SF and 1.68% on
VSS, against 3%.

3 Not checked
=============

The levels check read the slice's run sl-so2, which passed. Flat timing is
judged by the project's check (ck-2), not by this run. Figures on paths
through the macros rest on their typical-only views and are estimates.
