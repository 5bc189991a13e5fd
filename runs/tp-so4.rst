.. ==========================================================================
.. runs/tp-so4.rst
.. Release 1.0 sign-off of the top, from one make signoff in a clean clone
.. ==========================================================================

=======================================================
tp-so4: release 1.0 sign-off of the top, SIGNOFF PASS
=======================================================

1 Run
=====

The top was built and signed off in the same ``make signoff THREADS=4
SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release`` as the slice's run sl-so3, in a
clean clone of 4ce009e. Make synthesized the top on the slow view of that
slice, ran the layout stages at four threads (floorplan, grid, placement,
clock tree, route, the functional, shift and last functional ECO passes,
final) and streamed the GDS with the slices merged, after sl-so3 had
passed. Sign-off then ran every check with the release bars, and compared
the figures with runs/signoff.csv as tp-so3 recorded them. The verdict
line reads:

.. code-block:: text

   SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The levels check passed on sl-so3, the slice's run of the same call, and
the record check passed 27 of 27 items. The final DEF equals tp-so3's byte
for byte, and every figure below equals that run's. The whole call, from
an empty build folder to the last project check, took 78 minutes, and the
hand-off 1 minute more.

2 Figures
=========

============================== ==========================================
Figure                         tp-so4
============================== ==========================================
Die                            741.744 x 287.82 um (213,489 um2)
Setup, slow corner             +7.8 ps (func), +10.2 ps (sf_off)
Hold, fast corner              +8.9 ps (func and shift), +10.6 ps (sf_off)
Port skew, clk_sf              39.5 ps (limit 50)
Clock-pin slew, typical        33.9 ps (limit 60)
Power, cluster                 179.1 mW (the top's cells 19.1 mW, each
                               slice at 20.01 mW of its own run)
Static IR drop                 VDD 1.02%, VDD_SF 1.49%, VSS 1.17%
Mutants caught                 93.3% (28 of 30), control 100%
Coverage                       100% of lines and branches, 1 of 471 points
                               left out with its reason
Router and DRC markers         0
============================== ==========================================

The top's cells by class, as each stage's log counts them (logic,
repeaters, clock tree, hold, ties, taps):

============ ======= ========= ========== ====== ===== ====== ========
Stage        Logic   Repeaters Clock tree Hold   Ties  Taps   All
============ ======= ========= ========== ====== ===== ====== ========
Synthesis    18,396  91        0          0      2     0      18,489
Placement    18,404  5,920     0          0      173   2,468  26,965
Clock tree   18,486  5,876     1,141      2,646  173   2,468  30,790
Final        18,529  5,913     1,142      7,357  173   2,468  35,582
============ ======= ========= ========== ====== ===== ====== ========

Sign-off counts 33,114 cells in the final layout, taps left out. Hold
cells are the largest class added after placement: 2,646 at the clock
tree, 5,523 after routing and 7,357 after the ECO passes. Traced through
their chains in the final database, 4,109 reach a scan input (SI) and so
serve shift paths (149 of them reach another pin as well), 2,933 reach a
register's D pin, 314 only other pins (clock-gate enables and the like)
and one a slice pin. The flow's constraints leave
scan_en free, so shift paths are repaired with the functional ones.

3 Notes of the run
==================

.. code-block:: text

   PASS  slack        66 of 66 items passed, 307 s
           note: timed by the project's Liberty views as given, not flat: sf_slice
   PASS  power        4 of 4 items passed, 463 s
           note: each sf_slice counts with the 20.01 mW of its own run
   PASS  ir           3 of 3 items passed, 822 s
           note: static, with ideal supplies: VDD at the 48 points of power.sources; VDD_SF at the 180 points of power.sources; VSS at the 333 points of power.sources
   PASS  mutants      2 of 2 items passed, 1393 s
           note: survivor 1 (all): rtl/sf_counters.sv:137: bit 27 of 'merges + 32'(merge_step)' stuck at 0, in the logic of u_counters.merges (Yosys's $add, pin Y, bit 27 of 32)
           note: survivor 4 (all): rtl/sf_router.sv:132: '!slice_rst_n' stuck at 0, in the logic of u_router.credit
   PASS  drc          3 of 3 items passed, 2025 s
           note: the deck ran on 435 of the die's 2175 windows; --seed draws others
           note: 306991 markers lie in 16 rules that stock blocks break too, and are not judged

4 Not checked
=============

Sign-off's DRC reads a fifth of the die's 10 um windows in each run. With
nine further draws on this GDS, all passing, the deck read 1,607 of the
2,175 windows (runs/README.rst); the other 568 were not checked by the
deck. LVS traced the slices to their
pins only, without device extraction. Equivalence holds scan_en and
test_mode at 0 and leaves out the ten ``scan_out`` ports. The crossings of
rst_sf_n and the scan inputs are listed with a reason and not verified.
Slack at the slice pins rests on the slice's Liberty views; the project's
flat timing (ck-3) covers it. Power and IR figures rest on the macros'
abstract views and are estimates.
