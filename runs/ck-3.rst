.. ==========================================================================
.. runs/ck-3.rst
.. Project checks of release 1.0, in its make signoff
.. ==========================================================================

=======================================================
ck-3: project checks on the release 1.0 layouts
=======================================================

1 Run
=====

The project's checks ran as the last step of the ``make signoff`` that
made sl-so3 and tp-so4 (``make -k checks``, four threads), on the final
netlists, parasitics and reports of those two runs. The call ended with
status 0, so every check passed. ``make handoff`` then ran in the same
build and wrote 53 files with their manifest.

2 Results
=========

=========================== ==========================================
Check                       ck-3
=========================== ==========================================
Four-state reset, slice     pass, 1,407 samples
Four-state reset, top       pass, 14,118 samples, 911 requests taken
                            and 829 answered in traffic
Gate-level power cycle      pass, 7,310 top registers and every port
                            known, 16 of 16 lookups miss after the
                            sweep (450 registers on the RTL)
Scan shift                  pass, 10 chains, longest 7,504 flops
Flat timing                 pass, setup +17.0 ps (slow), hold +5.8 ps
                            (fast), in func, sf_off and shift
Clock-tree slew             pass, slice 63.3 ps, top 80.3 ps, both at
                            the slow corner, limit 90 ps
SLVT share                  slice 2.6%, top 4.6%, cluster 2.8%
Slice utilization           pass, 57.1%
Macro power                 pass, 1.392 mW against 1.377 mW (+1.1%)
                            at a duty of 0.291, adder 0.465 mW
Sweep-window power          pass, slice 12.30 mW against 20.01 mW,
                            cluster 99.54 mW against 179.12 mW
Power intent names          pass, 170 commands (top), 12 (slice)
Hand-off views              every SDC with its port delays as numbers,
                            both LEFs with their pins uncovered, IR
                            summary within 3% on every rail
=========================== ==========================================

The sweep-window check now compares the cluster once: in ck-2 it printed
339 mW as the cluster's workload power, adding the slices to a top figure
that already held them (commit 6fc9d23). The lines of the flat timing read:

.. code-block:: text

   PASS flat_timing func slow: setup 17.0 ps, hold 11.1 ps, insertion top 837.9 ps slices 845.7 ps, skew across levels 708.7 ps
   PASS flat_timing func fast: setup 211.6 ps, hold 5.8 ps, insertion top 467.8 ps slices 478.7 ps, skew across levels 412.2 ps
   PASS flat_timing sf_off slow: setup 17.0 ps, hold 19.4 ps, insertion top 821.1 ps slices 845.7 ps, skew across levels 682.5 ps
   PASS flat_timing sf_off fast: setup 213.1 ps, hold 10.6 ps, insertion top 458.4 ps slices 478.7 ps, skew across levels 395.6 ps
   PASS flat_timing shift slow: setup 759.2 ps, hold 11.2 ps, insertion top 837.9 ps slices 845.7 ps, skew across levels 708.7 ps
   PASS flat_timing shift fast: setup 881.9 ps, hold 5.8 ps, insertion top 467.8 ps slices 478.7 ps, skew across levels 412.2 ps

3 Not checked
=============

The bad inputs of the checks were not run in this build; CI runs those that
need no layout on every change, and the layout checks' bad inputs last
failed as they must in ck-1. The isolation fault-injection run and the
take-spacing check run in CI on the RTL, not on the release netlists.
