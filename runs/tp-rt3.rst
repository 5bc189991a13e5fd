.. ==========================================================================
.. runs/tp-rt3.rst
.. Top rebuilt on the slice of sl-rt3, sign-off
.. ==========================================================================

================================================
tp-rt3: top rebuilt on the slice of sl-rt3
================================================

1 Run
=====

The top was synthesized again at commit 0c0ad1c (14,668 cells, 5,402
registers) against the slow view of the slice of sl-rt3, and taken from the
floorplan through placement, both clock trees, routing, the two ECO passes,
fill and the GDS merge with the eight slices. The die, the slice origins and
the bump grid are those of tp-rt2, since the slice lost only one site of
width (section 3 of sl-rt3). Sign-off was then run whole
(``signoff run signoff/sf_top.toml -j 6``). Five faults were found on the
way, each described below.

2 Clock trees
=============

clk_sf was built again to the insertion delay of the new slice views. The
figures at the slow corner on placement estimates follow.

============================== ============== ==============
Figure                         tp-rt2         tp-rt3
============================== ============== ==============
clk_sf latency                 468 to 770 ps  466 to 767 ps
clk_sf sinks                   5,153          5,153
Largest slew at a register     44.7 ps        44.9 ps
hclk latency                   247 to 248 ps  252 to 253 ps
============================== ============== ==============

3 Slice pins
============

The top now reads the slice's own LEF, whose M5 obstruction is open over the
port row (sl-rt3). The route reached all 4,024 slice pins, and no router
marker lay on a pin row.

4 Faults found
==============

**A short left by the router.** The first detailed route ended with one
marker that neither further rounds nor ``finish_route`` cleared, and the
ECO's extraction then refused the layout:

.. code-block:: text

   violation type: Short
       srcs: net:_08099_ net:_11396_
       bbox = (178.8050, 150.5920) - (178.9310, 150.6240) on Layer M6
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Taking up the two nets and routing them again with another seed left two
opens ("more nets than tracks"), and a second routing call left the short.
The first detailed route now runs with seed 3, which closed with no marker,
and the stage stops if ``finish_route`` reports any.

**The ECO timed no wires.** Extraction reaches timing only with
``-for_timing``, and the ECO ran without it, so its repairs and its own
figures saw no wire parasitics (``STA-9772``, ``LPN-0014``). Its reading of
+17.3 ps setup became -34.2 ps in the final stage, which reads the SPEF back.
With ``-for_timing`` the functional pass of layout A (below) read -65.2 ps
before its repair and -31.4 ps after it, and the final stage agreed within
3 ps. The shift pass,
which repairs hold at the ports alone, stays without wires, because with
them its repair left the router 1,455 markers (666 after ``finish_route``) in
the spine's rows. The slice's ECO has the same omission (sl-rt3).

**Slew at the reserved response bits.** Synthesis drives each reserved bit
of ``fab*_rsp_data`` from a tie through a BUFx2, and placement left these
buffers wherever their ties fell in the spine. Sizing them to BUFx4 alone
(layout A below) moved the miss, since the ECO, now timing the wires, put
slew buffers on nine of these nets that legalization placed far from their
ports. Placement now sizes every buffer that drives an output port to at
least the port buffer (136 cells), and moves the 89 that hang on a tie to the
row nearest their port before the ties are separated (layout B).

**GDS older than the layout.** The GDS rule followed the DEF, which no rule
writes, so make did not see the DEF change when the ECO and fill were run in
the same call, and the GDS of an earlier ECO was merged. A first sign-off
run on it failed lvs and was stopped:

.. code-block:: text

   fail gds/wires: 556287 wires, vias or pins of the database are missing from the GDS
   fail gds/cells: 113713 cells differ between the GDS and the database

Both levels' GDS rules now follow the database.

**Repair on global-route estimates.** The routing stage repairs setup on
the global route's estimates, which read -195 ps and led the repair to insert
12,177 buffers and resize 24,015 cells. A trial without that repair read
-126.8 ps on extracted wires before the ECO, against -121.1 ps with it, and
its ECO route left 44 markers, so the repair was kept. The top now holds
43,700 cells against 28,191 in tp-rt2.

The figures of the two layouts are listed below. Setup is clk_sf at the slow
corner as the final stage reads it, and slew is the final stage's count of
pins over the limit.

============================== ============== ============== ==============
Figure                         tp-rt2         Layout A       Layout B
============================== ============== ============== ==============
Setup, final stage             +6.1 ps        -33.9 ps       -56.4 ps
Setup TNS, final stage         0              -0.27 ns       -5.66 ns
Hold, fast, final stage        +9.8 ps        +10.2 ps       +12.7 ps
Pins over the slew limit       1 (sign-off)   2              0
Cells                          28,191         36,939         43,700
============================== ============== ============== ==============

Layout B is the flow's layout and the one signed off.

5 Sign-off
==========

The results of the whole run on layout B are listed below.

============================== ========== ===============================
Check                          Result     Note
============================== ========== ===============================
lock, design, size, structure  pass
placement, grid, macros        pass
crossings, equiv, rtl          pass       equiv with scan held off
parasitics, corners            pass
lvs                            pass       7 of 7 items
electrical                     pass       slew met, pending row removed
slack                          fail       62 of 66 items, see below
exceptions, sdc                pass
routing                        pass       0 router markers
bench, coverage, gatesim       pass       16, 3 and 24 items
power                          pass       each slice at 19.63 mW
ir                             pass       VDD 1.28%, VDD_SF 1.56%, VSS
                                          1.10%, against 2.0%
mutants                        fail       80% of 30 caught, against 85%
============================== ========== ===============================

The four slack items that failed read as follows.

.. code-block:: text

   fail output_setup/func/SS: -0.03768 ns (at least 0), u_slice_7/scan_out to scan_out[7]; 4 of 190 endpoints miss
   fail setup/func/SS: -0.039015 ns (at least 0), u_slice_7/bi_data[33] to u_bi_merge.bi_data[51]$_DFF_P_/D; 139 of 13482 endpoints miss, by 2.443 ns in all
   fail output_setup/sf_off/SS: -0.026138 ns (at least 0), rst_sf_n to bi_valid; 1 of 182 endpoints miss
   fail setup/sf_off/SS: -0.03862 ns (at least 0), u_router.g_port[3].spine_word[53]$_DFF_P_/QN to u_slice_4/req_data[284]; 97 of 8504 endpoints miss, by 1.61 ns in all

Hold passes at +12.5 ps at the fast corner in func and sf_off, and shift
has over 6 ns of setup. The setup misses are paths that cross the spine
from one end to the other: the router's broadcast registers to the far
slices' request inputs, the eastern slices' back-invalidation data to the
merge at the centre, and ``scan_out[7]`` to the west edge, whose bound is one
period. On extracted wires these read about 120 ps slower than on placement
estimates, and the ECO's repair recovers about half. The plan keeps two
cycles of lookup latency for spine register stages, and one such stage in the
router's broadcast and in the merge's inputs is the remedy. That is an RTL
change. The four items stand in signoff/pending.

6 Whole run on the new testbench
================================

The layout was signed off whole a second time with the testbench of
d7b2d03 and ``--record`` (``signoff run signoff/sf_top.toml -j 6
--record``), after the slice's own run had reached SIGNOFF PASS (sl-so1).
27 checks passed, among them drc on 424 windows, clocks, mutants (93.3%),
gatesim, power (18.8 mW for the top's own cells) and ir on every rail. Slack
stayed open on the four items above. The verdict line reads:

.. code-block:: text

   SIGNOFF FAIL sf_top (not signed off): 27 passed; failed: levels; open: slack

The levels check ran at the start of the run, while the slice's second run
(started two minutes before) had emptied its folder, and read:

.. code-block:: text

   fail sf_slice: no run of its own has judged this GDS

Run alone after the slice's run had finished, the same check passed:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 6 s

So the top's verdict on this layout is open on slack alone. A whole run after
the next top rebuild must show levels passing in the same run.

7 Not checked
=============

Flat timing across the levels was run by the project's own check after this
run, and reads the same paths: setup -41.8 ps in func and -38.8 ps in
sf_off at the slow corner, hold +8.9 ps at the fast corner. The slack
figures at the slice pins in this run rest on the slice's views.

