.. ==========================================================================
.. runs/ck-1.rst
.. Project checks on the signed-off layouts of sl-so1 and tp-rt3
.. ==========================================================================

==============================================================
ck-1: project checks on the layouts of sl-so1 and tp-rt3
==============================================================

1 Run
=====

The project's checks were run on the final netlists, DEFs and parasitics of
the slice's whole sign-off (sl-so1) and the top's (tp-rt3), with
``make -k checks THREADS=2`` and ``make -k checks-negative THREADS=2``. Four
checks were changed before the run, each described below, and the power
intent gained a check of its own.

2 Results
=========

The verdicts before and after the changes are listed below.

=========================== ======================== ==========================================
Check                       Before                   ck-1
=========================== ======================== ==========================================
Four-state reset, slice     pass, 1,407 samples      pass, 1,407 samples, from X and at random
Four-state reset, top       pass, 3,743 samples      pass, 14,088 samples, from X and at random
Gate-level power cycle      pass                     pass, 5,402 top registers known, 16 of 16
                                                     lookups miss after the sweep
Scan shift                  pass                     pass, 10 chains, longest 6,872 flops
Flat timing                 fail                     fail, setup -41.8 ps (func), -38.8 ps
                                                     (sf_off) at the slow corner
Clock-tree slew             not applicable, no limit pass, worst 70.4 ps against 90 ps
SLVT share                  slice only, 2.6%         slice 2.6%, top 26.7%, cluster 6.5%
Slice utilization           fail, 59.0%              fail, 59.0%
Macro power                 fail, +8.5%              fail on sl-so1, adder not the run's own;
                                                     pass, +1.2%, on a power run of the new one
Sweep-window power          pass                     pass
Power intent names          none                     pass, 170 commands at the top
=========================== ======================== ==========================================

Every negative case failed its check with the expected line, the new ones
included:

.. code-block:: text

   FAIL upf_names sf_top: 16 faults, first: pin u_power_ctrl.clamp[0]$_SDFFE_PP1P_/Q is not in the DEF
   FAIL level_figures sf_top: cluster SLVT share over 35%; SLVT 11011 of 41289 cells (26.7%); cluster with 8 slices SLVT 223195 of 253473 cells (88.1%)
   FAIL macro_power: 0.866 mW per macro against 1.294 mW by the rule at duty 0.269 (dut.u_slice_0, 1500 ns from 4613), -33.1%
   FAIL reset_x sf_top: over 1000 errors after 91 samples, run stopped

3 Clock-tree slew
=================

The check took the clock pins from the timer's ``is_clock`` property, which
marks only the sinks, so the tree buffers were never read. It now reads
every pin and port on the clock nets, 8,897 in the slice and 7,256 in the
top, and runs at the typical corner as well. With a trial limit of 1 ns the
worst slews were:

============= ========= ========= =========
Level         Slow      Typical   Fast
============= ========= ========= =========
sf_slice      56.6 ps   39.6 ps   31.8 ps
sf_top        70.4 ps   60.3 ps   56.4 ps
============= ========= ========= =========

The modes give the same figures. The limit of 90 ps was then set in every
mode's constraints of both levels, and all 18 cases pass. The top's worst
pin is the input of the trunk buffer ``clkbuf_7_3_0_clk_sf``.

4 Macro power
=============

The old check counted macro accesses in a four-state simulation of its own,
whose workload window fell elsewhere (duty 0.247), while the adder had been
typed in from a third reading (0.278). Both now come from the macro clock
activity that the slice's sign-off run wrote for its power check, over the
window that it names. In sl-so1 that gives a duty of 0.269 over 4,613 to
6,113 ns, so an adder of 0.171 + 1.01 x 0.269 = 0.442 mW, while the run
added 0.452 mW:

.. code-block:: text

   FAIL macro_power: signoff/sf_slice.toml holds an adder of 0.452 mW, this run's duty gives 0.442 mW; run make macro-adder and sign off again. 1.318 mW per macro against 1.294 mW by the rule at duty 0.269 (dut.u_slice_0, 1500 ns from 4613), +1.9%

Power runs of the slice on the current sources, which were changing for
the spine register stage, gave duties of 0.279 and then 0.291 (windows from
4,636 and 4,640 ns). ``make macro-adder`` wrote the adder of the second,
0.171 + 1.01 x 0.291 = 0.465 mW, into the slice's configuration, and a third
power run with it passed:

.. code-block:: text

   PASS macro_power: 1.394 mW per macro against 1.377 mW by the rule at duty 0.291 (dut.u_slice_0, 1500 ns from 4640), +1.2%, adder 0.465 mW

The check passes only on a sign-off run that used the adder of its own
activity, so the slice's next whole sign-off must follow the last change of
the RTL or the testbench, or be followed by ``make macro-adder`` and
another.

5 Reset check
=============

The top's reset bench now applies rst_sf_n for its minimum of 16 clk_sf
cycles (it used 4) and adds:

- rst_sf_n in traffic on three ports, with a LOOKUP offered on the fourth
  from the first cycle after the release. It was taken after 4 cycles and
  answered, as a miss, after 1,429, once the rail had been switched and the
  sets swept,
- hresetn in traffic on all ports, 268 responses arriving while it was
  asserted, and a write in the first hclk cycle after it, which the slave
  held for 3 wait states and then took,
- both resets together in traffic,
- hresetn and rst_sf_n at each of the 32 clk_sf offsets of a 31-cycle
  SNAPSHOT crossing.

At every clk_sf and hclk edge no control output is unknown, no port
transfers while rst_sf_n is asserted, and ``pwr_sf_req`` holds through
hresetn. Both benches also run from a random start state
(``-initreg random:3``). The whole set takes about 5 s a run on the final
netlists.

6 Not checked
=============

The slice bench does not offer a request in the first cycle after
slice_rst_n, because the top sends none before the sweep ends. The testbench
runs reset_sf and reset_min still apply rst_sf_n for 4 to 8 cycles, below
its minimum of 16. Flat timing and the slice's utilization stay open as
listed in the pending file, and the macro power check stays open until the
slice is signed off with the adder of its own run.
