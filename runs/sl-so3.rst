.. ==========================================================================
.. runs/sl-so3.rst
.. Release 1.0 sign-off of the slice, from one make signoff in a clean clone
.. ==========================================================================

=========================================================
sl-so3: release 1.0 sign-off of the slice, SIGNOFF PASS
=========================================================

1 Run
=====

The slice was built and signed off as the first step of one ``make signoff
THREADS=4 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of
4ce009e, with an empty build folder. The layout ran at four threads, as for
sl-so2, and sign-off at eight. ``--release`` applies sign-off's release
bars: every check runs, no item may be open, and the figures are compared
with runs/signoff.csv as recorded by sl-so2 and tp-so3 (a release run may
not record). The verdict line reads:

.. code-block:: text

   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 26 of 26 items, so every main figure lies within 2%
of sl-so2's. The slice's files are those of sl-so2 (e1ec6fc), and synthesis
and layout at four threads gave the same netlist and layout: every figure
below equals sl-so2's.

2 Figures
=========

============================== ==========================================
Figure                         sl-so3
============================== ==========================================
Outline                        178.2 x 120.42 um, die 21,459 um2
Utilization after routing      57.1%
Synthesized cells              20,921
Cells at placement             22,547 (taps left out, counted on the
                               placement database)
Cells after routing            25,840 (sign-off's count, taps left out)
Setup, slow corner             +7.8 ps (func), +40.1 ps (sf_off)
Hold, fast corner              +14.9 ps
Clock-pin slew, typical        32.4 ps
Power, merge-heavy window      20.01 mW
Static IR drop                 0.179% (1.25 mV)
Mutants caught                 96.7% (29 of 30), control 100%
Coverage                       100% of lines and branches
Router violations              0
============================== ==========================================

3 Notes of the run
==================

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 419 s
           note: not a full proof: 1 of 23448 compare points rest on 20000 random cycles (g_bank[0].u_bank.s1_slot[0])
   PASS  drc          3 of 3 items passed, 734 s
           note: the deck ran on 47 of the die's 234 windows; --seed draws others
           note: 24044 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 892 s
           note: survivor 7 (all): rtl/sf_bi_queue.sv:208: u_biq.finish stuck at 0 in 'finish && !evict', in the logic of u_biq.free_next

4 Not checked
=============

Sign-off's DRC reads a fifth of the die's 10 um windows in each run. With
22 further draws (``--only drc --seed N``) on the same GDS, all passing,
the deck read 159 of the 234 windows (runs/README.rst); the other 75 were
not checked by the deck. Figures on paths through the macros rest on their
typical-only views and are estimates.
