.. ==========================================================================
.. runs/ck-2.rst
.. Project checks on the release layouts of sl-so2 and tp-so2
.. ==========================================================================

==============================================================
ck-2: project checks on the layouts of sl-so2 and tp-so2
==============================================================

1 Run
=====

The project's checks were run in the release build, after the whole
sign-off runs of the slice (sl-so2) and the top (tp-so2), with ``make -k
checks THREADS=3`` and the slice's and the netlists' files marked as made.
The sweep-window check of the top reads the top's sign-off report, so it was
run again once tp-so2 had written it.

2 Results
=========

The verdicts are listed below against those of ck-1, which judged the
layouts of sl-so1 and tp-rt3.

=========================== ========================== ==========================================
Check                       ck-1                       ck-2
=========================== ========================== ==========================================
Four-state reset, slice     pass, 1,407 samples        pass, 1,407 samples
Four-state reset, top       pass, 14,088 samples       pass, 14,118 samples, 911 requests taken
                                                       and 829 answered in traffic
Gate-level power cycle      pass, 5,402 registers      pass, 7,310 top registers and every port
                                                       known, 16 of 16 lookups miss after the
                                                       sweep
Scan shift                  pass, longest 6,872 flops  pass, 10 chains, longest 7,504 flops
Flat timing                 fail, setup -41.8 ps       pass, setup +17.0 ps, hold +5.8 ps
Clock-tree slew             pass, worst 70.4 ps        pass, slice 63.3 ps, top 80.3 ps, both
                                                       at the slow corner, limit 90 ps
SLVT share                  slice 2.6%, top 26.7%      slice 2.6%, top 4.6%, cluster 2.8%
Slice utilization           fail, 59.0%                pass, 57.1%
Macro power                 fail on sl-so1             pass, 1.392 mW against 1.377 mW (+1.1%)
                                                       at a duty of 0.291, adder 0.465 mW
Sweep-window power          pass                       slice pass, 12.30 mW against 20.01 mW;
                                                       top passes, but its cluster figure
                                                       counts the slices twice (339 mW where
                                                       sign-off reads 179 mW)
Power intent names          pass                       pass, 170 commands (top), 12 (slice)
=========================== ========================== ==========================================

The flat timing lines read as below at the slow corner in func:

.. code-block:: text

   PASS flat_timing func slow: setup 17.0 ps, hold 11.1 ps, insertion top 837.9 ps slices 845.7 ps
   PASS flat_timing func fast: setup 211.6 ps, hold 5.8 ps, insertion top 467.8 ps slices 478.7 ps

3 Not checked
=============

The first run of the top's sweep-window check failed because the top's
sign-off report did not exist yet, and was repeated after it. The bad inputs
of the checks were not run again in this build. CI runs those that need no
layout on every change, and those that read a layout (flat timing, clock
slew, SLVT share) last failed as they must in ck-1.
