.. ==========================================================================
.. runs/tp-so6.rst
.. Release 1.1 sign-off of both levels and the project checks
.. ==========================================================================

==========================================================================
sl-so5, tp-so6 and ck-4: release 1.1, SIGNOFF PASS, flat timing missed
==========================================================================

1 Run
=====

One ``make signoff THREADS=4 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
in a clean clone of deecb80, with an empty build folder, built the slice
and signed it off (sl-so5), built the top on the slice's views and signed
it off (tp-so6), and ran the project's checks on both final netlists
(ck-4). It took 65 minutes and ended with status 2, because one project
check failed. ``make handoff`` then wrote 53 files in the same build.

.. code-block:: text

   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL flat_timing shift fast: setup 897.3 ps, hold -0.2 ps, clk_sf insertion 328.7/352.6/399.5 ps (skew 70.7 ps, 67165 pins)
   handoff: 53 files in build/handoff from commit deecb80, tree clean; sign-off {'sf_slice': 'PASS', 'sf_top': 'PASS'}

The record checks passed 26 of 26 items (slice) and 27 of 27 (top), and the
top's goals 5 of 5. The slice's DEF equals release 1.0's and the top's
equals tp-so5's, so the figures of tp-so5 stand for tp-so6.

2 Project checks, ck-4
======================

=========================== ==========================================
Check                       ck-4
=========================== ==========================================
Four-state reset            pass, 1,407 samples (slice), 14,118 (top)
Gate-level power cycle      pass, 7,310 top registers and every port
                            known, 16 of 16 lookups miss after the sweep
Scan shift                  pass, 10 chains, longest 7,504 flops
Flat timing                 setup +26.6 ps (slow); hold +4.3 ps (func),
                            +5.4 ps (sf_off), **-0.2 ps (shift)** at
                            the fast corner: fail
Clock-tree slew             pass, slice 63.3 ps, top 84.8 ps (at
                            clkbuf_0_clk_sf/A), slow corner, limit 90 ps
SLVT share                  slice 2.6%, top 2.5%, cluster 2.5%
Slice utilization           pass, 57.1%
Macro power                 pass, 1.392 mW against 1.377 mW (+1.1%)
Sweep-window power          pass, cluster 99.56 mW against 178.06 mW
Power intent names          pass, 170 commands (top), 12 (slice)
Top hold cells              pass, 1,625 (at most 2,500), 47 on scan
                            inputs (at most 500)
Hand-off IR summary         VDD 1.15%, VDD_SF 2.07%, VSS 1.68% at 1.25
                            times the workload, against 3%
=========================== ==========================================

Flat timing now gives the insertion per clock. At the slow corner in func:

.. code-block:: text

   clk_sf top    insertion min/mean/max 571.0/602.3/672.5 ps (skew 101.5 ps, 7053 pins)
   clk_sf slices insertion min/mean/max 569.5/612.2/649.6 ps (skew 80.0 ps, 60112 pins)
   clk_sf both   insertion min/mean/max 569.5/611.2/672.5 ps (skew 103.0 ps, 67165 pins)
   hclk   top    insertion min/mean/max 176.7/180.1/181.6 ps (skew 4.9 ps, 257 pins)

Release 1.0 (ck-3) gave one spread over both clocks and levels, 708.7 ps.

3 The flat timing miss
======================

The failing path runs from ``scan_in[8]`` through its port buffer and two
hold cells into ``g_ingress[0].u_ingress.skid_data[76]/SI``, the first flop
of chain 8, in shift mode at the fast corner. Its early budget of 0 ps
counts from a reference register near the mean clock arrival. In the top's
own sign-off that register's early arrival is 311.7 ps and the path meets
hold by +5.2 ps; in the flat netlist, whose mean takes in the slices'
registers, the reference arrives at 306.4 ps and the path misses by 0.2
ps. Release 1.0 kept 10 ps of hold margin, where release 1.1 keeps the 7 ps
measured between the flow's extraction and sign-off of the top alone, which
does not cover this shift of the reference. The next step is to give the
top's port paths the flat reading's difference as further margin and to
build and release the top again.

4 Not checked
=============

The bad inputs of the project checks were not run in the call. After it,
``make check-hold-cells-negative`` ran on the same build, and the hold cell
check failed on its bad input (a ceiling of one cell) as it must; on the
release 1.0 layout it fails with 7,357 and 4,109 cells. The other checks'
bad inputs were not run on this build. DRC read
47 of the slice's 234 windows and 435 of the top's 2,175, and no further
draws were run on the release 1.1 GDS. The isolation run is not part of
this set.
