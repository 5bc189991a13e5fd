.. ==========================================================================
.. runs/tp-so2.rst
.. Release sign-off of the top, failed on IR
.. ==========================================================================

=====================================================
tp-so2: release sign-off of the top, IR check failed
=====================================================

1 Run
=====

The top was built in the same clean clone as sl-so2, on that slice's views,
by ``make gds-top`` and then signed off whole with ``--record`` (``make
signoff-top SIGNOFF_FLAGS=--record``, four threads). The layout of 762744f
read -15.6 ps of setup and -7.0 ps of hold at its final stage, because the
hold buffers of the shift ECO pass had spent the bound of the reset path
to ``fab0_rsp_valid`` and left some shift paths short of hold. Its sign-off
run was stopped after nine checks had passed. Commit
62cae74 added a last functional ECO pass (6_fix) on the routed database,
after which the final stage read +9.0 ps and +10.7 ps, and tp-so2 is the
whole run on that layout. The verdict line reads:

.. code-block:: text

   SIGNOFF FAIL sf_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top is therefore not signed off.

2 IR check
==========

The static IR check did not run on any rail, because the feed points under
the bumps lie off the grid:

.. code-block:: text

   ERROR ir           0 of 3 items passed, 914 s
           error drop/VDD: power.sources: ['M9', 60.75, 135.607] lies on no wire of VDD
           error drop/VDD_SF: power.sources: ['M9', 60.75, 35.607] lies on no wire of VDD_SF
           error drop/VSS: power.sources: ['M9', 107.972, 35.607] lies on no wire of VSS

The feed points are written into signoff/sf_top.sources.toml by
``make sources-top`` from the bump pins of the grid. The committed file
still holds those of the first routed die (727.1 x 281.9 um, 7, 26 and 32
bumps), while this die is 741.7 x 287.8 um with 8 bumps on VDD, 30 on
VDD_SF and 37 on VSS. ``make signoff`` does not remake the file. The fix is
to run ``make sources-top`` on this layout, commit the file, and sign the
top off again. Until then the hand-off's IR summary also fails:

.. code-block:: text

   FAIL ir_summary: unread item drop/VDD in build/signoff/sf_top: power.sources: ['M9', 60.75, 135.607] lies on no wire of VDD

3 Figures
=========

The main figures are listed below against those of tp-rt3. Setup is read
at the slow corner and hold at the fast corner.

============================== ==================== ====================
Figure                         tp-rt3               tp-so2
============================== ==================== ====================
Die                            727.1 x 281.9 um     741.7 x 287.8 um
Setup, func                    -39.0 ps             +7.8 ps
Setup, sf_off                  -38.6 ps             +10.2 ps
Setup TNS, func                -2.443 ns            0
Hold, func                     +12.5 ps             +8.9 ps
Hold, sf_off                   +12.5 ps             +10.6 ps
Port skew, clk_sf, sf_off      \-                   39.5 ps (limit 50)
Clock-pin slew, typical        \-                   33.9 ps (limit 60)
Worst signal slew, slow        \-                   316.1 ps (limit 320)
Synthesized cells              14,668               18,489
Top cells after routing        43,700               33,114
Power, top's own cells         18.8 mW (tp-so1)     19.1 mW
Power, cluster                 \-                   179.1 mW
Static IR drop                 VDD 1.28%,           not measured
                               VDD_SF 1.56%,
                               VSS 1.10%
Mutants caught                 80%                  93.3% (28 of 30)
Control mutants caught         \-                   100% (20 of 20)
Lookup latency                 10 cycles            11 cycles
Router and DRC markers         0                    0
============================== ==================== ====================

The column stage removed the spine misses of tp-rt3. The worst setup path
now starts at a fabric input and the tightest output is a reset path under
its 1.0 ns bound:

.. code-block:: text

   pass setup/func/SS: 0.00776 ns (at least 0), fab3_req_valid to g_ingress[3].u_ingress.u_head_cg.u_icg/ENA
   pass output_setup/func/SS: 0.01725 ns (at least 0), rst_sf_n to fab0_req_ready
   pass hold/func/FF: 0.008936 ns (at least 0), u_rsp_xbar.g_port[2].g_slice[3].u_fifo.g_entry[3].word[1]$_DFF_P_/QN to u_rsp_xbar.g_port[2].g_slice[3].u_fifo.g_entry[1].word[1]$_DFF_P_/SI

The levels check passed in the same run, since the slice's folder held the
PASS of sl-so2. The two surviving mutants are the merge counter's bit 27
and the ``!slice_rst_n`` term of the router's credits, both listed in
specification section 10.2. Coverage is 100% of 962 lines and 323
branches, with one point left out in ``sf_power_ctrl`` (the recovery from
the undefined state code 7).

4 Project checks
================

The project's checks ran on the final netlists and layouts of sl-so2 and
this run as run ck-2, and every one passed. Flat timing across the levels
read +17.0 ps of setup at the slow corner and +5.8 ps of hold at the fast
corner, and the clock-tree slew reached 80.3 ps at the top against 90 ps.

5 Not checked
=============

Static IR drop was not measured at the top (section 2). The design rule
deck ran on 435 of the die's 2,175 windows, and 306,991 markers in 16 rules
that stock blocks also break were not judged. LVS traced the slices to
their pins only, without device extraction. Equivalence holds scan_en and
test_mode at 0 and leaves out the ten ``scan_out`` ports. The crossings of
rst_sf_n and the scan inputs are listed with a reason and not verified.
Slack at the slice pins rests on the slice's Liberty views, and the flat
timing above covers it. The isolation run and the take-spacing check are
not part of ``make checks`` and were not run on this build. Power figures
rest on the macros' abstract views and are estimates.

5 IR check on the regenerated feed points (tp-ir2)
===================================================

``make sources-top`` on this layout wrote feed points for 8 VDD, 30 VDD_SF
and 37 VSS bumps (934e490), and the IR check alone then ran on the same
layout (``signoff run signoff/sf_top.toml --only ir``). It passes on every
rail:

.. code-block:: text

   PASS  ir           3 of 3 items passed, 521 s
   drop/VDD     1.021 % (at most 2), 7.15 mV at load_slew2789 (182.007, 152.55)
   drop/VDD_SF  1.4884 % (at most 2), 10.4 mV at u_slice_7 (650.268, 61.716)
   drop/VSS     1.1683 % (at most 2), 8.18 mV at u_slice_5 (277.452, 62.1)

With the slice's own drops of sl-so2 (0.165% on VDD_SF, 0.179% on VSS),
the drops at 1.25 times the workload are 1.28% on VDD, 2.07% on VDD_SF and
1.68% on VSS, within the 3% of the specification. A run with ``--only`` is
no sign-off, so the top stays unsigned until a whole run on the new feed
points passes.
