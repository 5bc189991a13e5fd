.. ==========================================================================
.. runs/tp-so8.rst
.. Release 1.1 sign-off of both levels and the project checks, commit e6dad9b
.. ==========================================================================

==========================================================================
sl-so6, tp-so8 and ck-6: release 1.1, SIGNOFF PASS, every check passed
==========================================================================

1 Run
=====

One ``make signoff THREADS=4 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
in a clean clone of e6dad9b, with an empty build folder, built the slice
and signed it off (sl-so6), built the top on the slice's views and signed
it off (tp-so8), and ran the project's checks on both final netlists
(ck-6). It took 63 minutes (3,799 s) and ended with status 0. ``make
handoff`` then wrote 53 files in the same build. A fresh clone of the same
commit ran ``.ci/run`` beside it, with an empty HOME at ``THREADS=6`` and a
lower priority, and passed 10 of 10 steps in 1,317 s.

.. code-block:: text

   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat_timing shift fast: setup 897.3 ps, hold 8.2 ps, clk_sf insertion 328.0/352.7/399.5 ps (skew 71.5 ps, 67165 pins)
   PASS hold_cells: 1645 hold cells (at most 2500), 46 of them reach a scan input (at most 500)
   handoff: 53 files in build/handoff from commit e6dad9b, tree clean; sign-off {'sf_slice': 'PASS', 'sf_top': 'PASS'}
   PASS ir_summary: every rail within 3.0% at 1.25 times the workload

The record checks passed 26 of 26 items (slice) and 27 of 27 (top), and the
top's goals 5 of 5. Both final DEFs equal those of the build of tp-so7 byte
for byte, and every figure of the top's report equals tp-so7's but the
simulator's run time, so the tables of tp-so7.rst stand for tp-so8.

2 Figures against release 1.0 and the first candidate
=====================================================

===================================== ============= ============= =============
Figure                                1.0 (tp-so4)  deecb80       e6dad9b
                                                    (tp-so6)      (tp-so8)
===================================== ============= ============= =============
Top hold cells, delay cells included  7,357         1,634         1,645
Top hold cells on scan inputs         4,109         47            46
Top cell area, taps left out (um2)    5,211.7       4,797.6       4,798.0
Mean clk_sf arrival, slow (ps)        805.4         562.8         562.7
Cluster power at the workload (mW)    179.12        178.06        178.06
Top setup, slow, func / sf_off (ps)   +7.8 / +10.2  +49.1 / +49.8 +51.2 / +52.1
Top hold, fast, func / sf_off /       +8.9 / +10.6  +9.6 / +9.3 / +11.6 / +12.2
shift (ps)                            / +8.9        +5.2          / +11.6
Flat timing hold, fast (ps)           +5.8          -0.2 (shift)  +8.2
Flat timing setup, slow (ps)          +17.0         +26.6         +28.5
IR at 1.25 times, VDD / VDD_SF / VSS  1.28 / 2.07   1.15 / 2.07   1.15 / 2.07
(%)                                   / 1.68        / 1.68        / 1.68
===================================== ============= ============= =============

3 Project checks, ck-6
======================

Every check of ``make checks`` passed, with the figures of ck-5 (record
tp-so7.rst): four-state reset, gate-level power cycle, scan shift through
all ten chains, flat timing in three modes at two corners, clock-tree slew,
SLVT share and slice utilization, macro power, sweep-window power, power
intent names and the top's hold cells.

4 Not checked
=============

The bad inputs of the project checks were not run in the call; the hold
cell check's was run on the build of tp-so7 after its count changed. DRC
read 47 of the slice's 234 windows and 435 of the top's 2,175 in the call.
Six further draws on the top's GDS of this build (seeds 11 to 16) passed,
and with the call's they read 1,342 windows (61.7%), as runs/README.rst
lists; the other 833 were not read by the deck.
The isolation run is not part of this set.
