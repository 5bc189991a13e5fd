.. ==========================================================================
.. runs/tp-so15.rst
.. Release 1.3 call: both levels and the project's checks at 8ca7226
.. ==========================================================================

=========================================================================
tp-so15: release 1.3, one clean make signoff at 8ca7226
=========================================================================

1 Run
=====

A clean clone of 8ca7226, with an empty build folder, ran
``make signoff THREADS=4 SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--release``. It
made the patched testbench copy, built the slice and signed it off
(sl-so11), built the top from RTL to GDS and signed it off (tp-so15), ran
the floorplan checks of both placed levels and the project's checks on
the final netlists (ck-11), and ended after 6,813 s with status 0.
``make handoff`` in the same build then took 71 s.

.. code-block:: text

   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       27 of 27 items passed
   PASS  goals        5 of 5 items passed
   check: 0 failed                       (slice and top floorplan checks)
   PASS hold_cells: 1543 hold cells (at most 2500), 44 of them reach a scan input (at most 500)
   handoff: 53 files in build/handoff from commit 8ca7226, tree clean; sign-off {'sf_slice': 'PASS', 'sf_top': 'PASS'}

The top's final DEF equals tp-rt13's byte for byte, so tp-so15 judged the
layout whose figures tp-so14 recorded. An earlier clean call at 197b645
passed the slice (sl-so10) and was stopped in the top's layout, since its
record still held release 1.2's top figures.

2 Figures
=========

The main figures of the call are listed below.

=================================== ==================================
Figure                              Release 1.3 (tp-so15, ck-11)
=================================== ==================================
Lookups per cycle, flag clear / set 4.000 / 4.000
Lookup latency                      11 cycles
Top setup, slow corner              +17.9 ps (rst_sf_n to fab0_rsp_valid)
Top hold, fast corner               +11.6 ps (func), +13.7 ps (sf_off)
Flat timing                         setup +10.4 / +8.6 ps (func / sf_off),
                                    hold +10.7 / +13.7 / +10.8 ps
                                    (func / sf_off / shift)
Top cell area, taps left out        4,757.4 um2 (goal at most 4,810)
Mean clk_sf arrival, slow corner    570.3 ps (goal at most 650)
Cluster power at the workload       178.56 mW (goal at most 179.12)
Hold cells, on scan inputs          1,543, 44
Static IR, top (VDD / VDD_SF / VSS) 1.22 / 1.49 / 1.17% of 2%
IR at 1.25x with the slice          1.52 / 2.07 / 1.68% of 3%
Top mutants, control                93.3%, 100%
Clock-tree slew, top, slow          85.1 ps of 90 ps
SLVT share, top / cluster           3.9% / 2.7%
Chains 8 and 9                      7,063 and 255 flops
=================================== ==================================

3 Not checked
=============

Sign-off's DRC read 435 of the top's 2,175 windows and found no marker;
the first layout from the same RTL had two V0.M1.AUX.3 markers in its
draw (runs/tp-rt10.rst), and the other windows of this GDS were not read.
UPF is not judged by sign-off; the project's names check passed (170
commands at the top).
