.. ==========================================================================
.. runs/tp-rt2.rst
.. Clock trees, ECO and sign-off of the top
.. ==========================================================================

===========================================
tp-rt2: routed top, ECO and sign-off run
===========================================

1 Run
=====

The route of run tp-rt1 with the pin row opened was taken through the ECO
stage, fill and the GDS merge, and ``signoff run signoff/sf_top.toml`` was
run whole on it (``-j 4``, into ``build/signoff/sf_top``). The slices stand
in by their abstract and their timing views, and their GDS is merged from
the slice's own flow. The slice was rebuilt while the top was routed, with
the same LEF, and sign-off read its new timing views and GDS.

2 Constraints
=============

The scan ports lost their port delays in func and sf_off, where the limits
give them no budget. Each is bounded to one clk_sf period like an
asynchronous pin, with no hold check, and is listed as a static crossing.
It keeps its budget and its hold check in shift. In shift, the hclk side's
ports are now named once, so ``ahb_hreadyout`` gets no input delay, and the
resets keep their hold checks as timed ports. The reset bound of 1.0 ns
covers ``rst_sf_n`` to its synchroniser, the fabric readies and valids and
``bi_valid``, and ``hresetn`` to its synchroniser alone, since the read data
and ready now leave from registers. ``pwr_sf_ack`` keeps the 1.8 ns budget on
hclk, and its register's crossing into clk_sf is listed as a synchroniser.

3 Clock trees
=============

clk_sf is built from the west edge along the spine, with each slice's clock
pin a sink carrying the insertion delay of the slice's view (276 ps at the
slow corner). The figures after the tree, at the slow corner, follow.

============================== ==========================================
Figure                         Value
============================== ==========================================
clk_sf at the slices' pins     468 to 508 ps
clk_sf at the top's registers  median 752 ps, latest 770 ps
clk_sf buffers                 715 (depth 10 to 18)
hclk at its 257 registers      247 to 248 ps, 29 buffers
Largest slew at a register     44.7 ps (clk_sf), 36.9 ps (hclk)
============================== ==========================================

4 ECO
=====

The ECO stage runs twice on the routed database. The functional pass put a
buffer on the seven ports that met logic directly (sign-off had failed
``port_buffers`` on ``fab1_req_valid``, ``scan_in[0]``, ``scan_in[4]``,
``scan_in[8]``, ``scan_out[0]`` and ``scan_out[4]``), repaired hold and
routed 9,343 nets again. The shift pass repairs hold on paths from the ports
only. Its first version repaired all paths and added a slew buffer on
``u_slice_6/bi_data[69]``, which cost that functional path 170 ps, because
its session cannot see the functional budgets. The shift hold that sign-off
had failed read as follows.

.. code-block:: text

   fail hold/shift/SS: -0.070914 ns (at least 0), scan_in[8] to
        u_counters.perr_info_seen[50]$_DFFE_PP_/SI; 1 of 13471 endpoints miss

============================== =============== ===============
Figure (sign-off)              First layout    After the ECO
============================== =============== ===============
Setup, func, SS                +2.8 ps         +0.9 ps
Hold, func, FF                 +9.2 ps         +8.7 ps
Hold, shift, SS                -70.9 ps        +240.7 ps
Hold, shift, FF                -36.8 ps        +107.6 ps
Ports without a buffer         6               0
Slew over the limit            0               1 (323.7 ps)
============================== =============== ===============

The worst setup path is ``u_slice_3`` to ``scan_out[3]`` against its 1.0 ns
bound. The slew miss is the BUFx2 that placement put on
``fab3_rsp_data[16]``, 127 um from its port over the north row, which the
ECO's extraction read under the limit. A trial repair with a 5% margin on
every slew limit mended it but rebuffered the long scan nets and lost
109 ps on ``scan_in[3]`` by the router's reading, so it was dropped.

5 GDS
=====

The first merge placed the mirrored south row a slice height too low,
because KLayout's DEF reader places an empty cell at the DEF location
whatever its orientation, and lvs failed on ``gds/cells``. The merge script
now moves each slice so that its LEF outline starts at the DEF location.
lvs then passed with 7 of 7 items.

6 Sign-off
==========

The checks of the whole run on the ECO's database that had ended when this
record was written are listed below. drc had checked 103 of its 424
windows, and levels, goals, faults and record had not reported.

============================== ========== ===============================
Check                          Result     Note
============================== ========== ===============================
lock, design, size, structure  pass
placement, grid, macros        pass
crossings, equiv, rtl          pass       equiv with scan held off
sdc, constrained, exceptions   pass
parasitics, corners, clocks    pass
slack                          pass       66 of 66 items
routing, lvs                   pass
electrical                     fail       slew, 323.7 ps against 320 ps
bench, coverage, mutants       error      the testbench does not build
gatesim, power, ir             error      the testbench does not build
antenna, frozen, rebuilt       n/a
============================== ========== ===============================

The drc markers of the finished windows fall in the rule classes that the
slice's passing run also shows, except for one marker of M2.S.2 and M2.S.6
at (458.743, 137.556) and width markers on M5 to M7 like the M4 ones that
the slice shows. Whether sign-off counts these as stock classes is not
known until the check ends.

7 Not checked
=============

The testbench did not build at the time of the run, so bench, coverage,
mutants, gatesim, power and ir could not run. The drop of each rail was
read by the router's own analysis instead (run tp-ir1): 1.55% on VDD_SF,
1.40% on VSS and 0.36% on VDD at an assumed 35 mW a slice, against 2.0%.
levels needs a passing run of the slice on the same GDS, and the slice's
run is open.

The four flops of the two reset synchronisers (``u_sf_reset`` and
``u_ahb_reset``, DFFASRHQNx1) have asynchronous resets, which no ASAP7
scan flop offers. They are neither swapped nor stitched and stay outside
chains 8 and 9 by design. Test mode passes each reset around them.
