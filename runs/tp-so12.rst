.. ==========================================================================
.. runs/tp-so12.rst
.. Release 1.2 sign-off of the slice, release 1.1's top and the ECO top in
.. one call, commit ae41d8b
.. ==========================================================================

==============================================================================
sl-so8, tp-so11, tp-so12, ck-9 and ck-10: release 1.2 in one call, all pass
==============================================================================

1 Run
=====

One ``make signoff THREADS=4 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release``
in a clean clone of ae41d8b, with an empty build folder, built the slice
and signed it off (sl-so8), built release 1.1's top on the slice's views
and signed it off (tp-so11), ran the project's checks on both final
netlists (ck-9), applied the patches of ``eco/``, synthesized the patched
top, ran the ECO stage on the top's final database, streamed its GDS,
signed off the ECO top (tp-so12) and ran the project's checks on it
(ck-10). It took 101 minutes (6,070 s) and ended with status 0. Two DRC
draws on release 1.2's GDS from an earlier build ran beside it at two
threads each (section 4). ``make handoff`` then wrote 53 files for each
of release 1.1's top and the ECO top in 84 s, both manifests PASS.

.. code-block:: text

   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       7 of 7 items passed, 227 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS sf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS flat_timing sf_off fast: setup 249.2 ps, hold 7.0 ps, clk_sf insertion 331.7/352.7/395.9 ps (skew 64.2 ps, 64267 pins)
   check: 0 failed
   exit 0 after 6070 s
   handoff: 53 files in build/handoff_eco from commit ae41d8b, tree clean; sign-off {'sf_slice': 'PASS', 'sf_top': 'PASS'}
   PASS ir_summary: every rail within 3.0% at 1.25 times the workload

The record checks passed 26 of 26 items (slice), 27 of 27 (release 1.1's
top) and 27 of 27 (ECO top), and the goals 1 of 1, 5 of 5 and 6 of 6. The
final DEFs of the slice and of release 1.1's top equal those of sl-so7 and
tp-so9 byte for byte, and the ECO's DEF equals that of tp-so10's build.
Every figure of the three sign-off reports equals that of sl-so7, tp-so9
and tp-so10 but the simulator's run time, so the tables of tp-so8.rst and
tp-eco2.rst stand for these runs. The ECO's GDS differs from that build's
only in its header's date.

2 Figures of the ECO top, tp-so12
=================================

===================================== =================== ===================
Figure                                Release 1.1         Release 1.2
                                      (tp-so11)           (tp-so12)
===================================== =================== ===================
Cell area, taps left out (um2)        4,798.0             4,806.5
Cluster power at the workload (mW)    178.06              178.09
Mean clk_sf arrival, slow (ps)        562.7               562.9
Setup, slow, func / sf_off (ps)       +51.2 / +52.1       +49.2 / +48.4
Hold, fast, func / sf_off / shift     +11.6 / +12.2 /     +11.7 / +12.1 /
(ps)                                  +11.6               +11.7
Frozen check, added / moved /         -                   71 / 0 / 0 / 0
removed / resized
Mutants, all / control (%)            93.3 / 100          93.3 / 100
Lookup latency (cycles)               11                  11
===================================== =================== ===================

3 Project checks, ck-9 and ck-10
================================

Every check of ``make checks`` on release 1.1's top (ck-9) and of
``make checks-eco`` on the ECO top (ck-10) passed, with the figures of ck-7
and ck-8: four-state reset, gate-level power cycle, scan shift through all
ten chains, flat timing in three modes at two corners, clock-tree slew,
SLVT share, macro power (ck-9), sweep-window power, power intent names,
hold cells, the isolation run with the broadcast flag set (ck-10) and the
ECO top's floorplan and scan targets (ck-10). Flat timing on the ECO top:

.. code-block:: text

   PASS flat_timing func slow: setup 30.6 ps, hold 28.4 ps, clk_sf insertion 570.7/611.5/673.2 ps (skew 102.5 ps, 67171 pins)
   PASS flat_timing func fast: setup 249.8 ps, hold 7.8 ps, clk_sf insertion 328.0/352.8/399.9 ps (skew 71.9 ps, 67171 pins)
   PASS flat_timing sf_off slow: setup 29.2 ps, hold 27.5 ps, clk_sf insertion 570.7/611.8/669.8 ps (skew 99.1 ps, 64267 pins)
   PASS flat_timing shift fast: setup 748.6 ps, hold 7.8 ps, clk_sf insertion 328.0/352.8/399.9 ps (skew 71.9 ps, 67171 pins)
   PASS hold_cells: 1645 hold cells (at most 2500), 46 of them reach a scan input (at most 500)
   check scan_chain_clk_sf      7057 flops from scan_in[8], reaches scan_out[8]: 1
   check scan_chain_hclk        256 flops from scan_in[9], reaches scan_out[9]: 1

4 Not checked
=============

The bad inputs of the project checks were not run in the call; CI runs
them. DRC read 47 of the slice's 234 windows and 435 of each top's 2,175
in the call; tp-so12 drew the same 435 windows of the ECO top as tp-so10.
Further draws ran on the GDS of tp-so10's build, whose DEF is the same,
with ``signoff run signoff/sf_top_eco.toml --only drc --seed N -j 2``:
seeds 19 and 20 beside the call (5,234 s and 5,406 s) and seeds 21 to 26
and 27 to 32 after it, six at a time (5,314 to 5,796 s). Each passed.
With tp-so10's draw and seeds 17 and 18 they read 1,907 of the ECO top's
2,175 windows (87.7%), counted by ``flow/lib/drc_windows.py``; the other
268 were not read by the deck. On the slice's GDS of the same build, seeds
27 to 34 (``--only drc -j 2``, 799 to 951 s each) passed, and with
sl-so8's draw read 125 of its 234 windows (53.4%).
